"""Markers of a whole-die deck run against those of a reference run, by rule and place.

    drc_compare.py REFERENCE.tsv CHANGED.tsv OUT.md [--layout CHANGED.gds --top CELL]

Writes the count of each rule in both runs and every marker that the changed layout has and the reference has not,
over the rules that ran in both (each run's ran.txt beside its markers). A new marker of a rule that signoff judges
(any rule outside its list of rules that stock blocks break) is a defect, and the shapes near it are listed when the
layout is given. Exit 1 on a defect, 2 on input that can't be read.
"""

import argparse
import collections
import re
import shutil
import sys
from pathlib import Path

HEADER = "rule\tx0\ty0\tx1\ty1"
LAYER = re.compile(r"^(M\d|V\d)$")


class BadInput(Exception):
    pass


def stock_rules():
    """signoff's own list, read from the installed signoff that judges the block."""
    launcher = shutil.which("signoff")
    if launcher is None:
        raise BadInput("no signoff on the PATH, so the judged rules are unknown")
    root = Path(launcher).resolve().parent.parent
    sys.path.insert(0, str(root))
    try:
        from signoff.asap7 import STOCK
    except ImportError as error:
        raise BadInput(f"signoff's rule list can't be read from {root}: {error}") from None
    if len(STOCK) < 10:
        raise BadInput(f"signoff's list of stock rules holds {len(STOCK)} names")
    return set(STOCK)


def read_markers(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise BadInput(f"{path} does not begin with the line {HEADER!r}")
    markers = collections.Counter()
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            if len(words) != 5 or not words[0]:
                raise ValueError
            box = tuple(round(float(value), 3) for value in words[1:])
        except ValueError:
            raise BadInput(f"{path}:{number}: not a marker line: {line!r}") from None
        if box[0] > box[2] or box[1] > box[3]:
            raise BadInput(f"{path}:{number}: the box is inside out: {line!r}")
        markers[words[0], box] += 1
    return markers


def read_ran(markers_path):
    path = Path(markers_path).with_name("ran.txt")
    rules = set(path.read_text().split()) if path.is_file() else set()
    if not rules:
        raise BadInput(f"{path} names no rule that ran")
    return rules


def nearby_shapes(layout, top, rule, box):
    """Shapes of the rule's layers that touch the marker, as (layer, box, cell) in um."""
    import klayout.db as db

    from die_drc import DRAWN, METAL

    found = []
    zone = db.DBox(*box).enlarged(0.001).to_itype(layout.dbu)
    for name in (word for word in rule.split(".") if LAYER.match(word)):
        index = layout.find_layer(METAL[name], DRAWN)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, zone)
        while not shapes.at_end():
            bounds = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            owner = shapes.cell().name if shapes.cell().cell_index() != top.cell_index() else "routing"
            found.append(f"{name} ({bounds.left:.3f}, {bounds.bottom:.3f}; {bounds.right:.3f}, {bounds.top:.3f}) {owner}")
            shapes.next()
    return sorted(set(found))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--layout", help="the changed run's deck input, to list the shapes at each defect")
    parser.add_argument("--top", default="router_tile")
    arguments = parser.parse_args(argv)
    try:
        stock = stock_rules()
        before, after = read_markers(arguments.reference), read_markers(arguments.changed)
        ran_before, ran_after = read_ran(arguments.reference), read_ran(arguments.changed)
    except (BadInput, OSError) as error:
        print(f"drc_compare: {error}", file=sys.stderr)
        return 2
    if not before:
        print(f"drc_compare: {arguments.reference} holds no marker; a whole-die run of this kit always has some",
              file=sys.stderr)
        return 2

    for markers, ran, path in ((before, ran_before, arguments.reference), (after, ran_after, arguments.changed)):
        if stray := sorted({rule for rule, _ in markers} - ran):
            print(f"drc_compare: {path} has markers of rules that did not run, such as {stray[:3]}", file=sys.stderr)
            return 2
    both = ran_before & ran_after
    counts_before, counts_after = collections.Counter(), collections.Counter()
    for (rule, _), count in before.items():
        counts_before[rule] += count
    for (rule, _), count in after.items():
        counts_after[rule] += count
    before = collections.Counter({key: count for key, count in before.items() if key[0] in both})
    after = collections.Counter({key: count for key, count in after.items() if key[0] in both})
    new = sorted((after - before).elements())
    gone = sum((before - after).values())
    defects = [marker for marker in new if marker[0] not in stock]

    lines = [f"Markers of {arguments.changed} against {arguments.reference}.", "",
             "| rule | judged | reference | changed | new |", "| --- | --- | --- | --- | --- |"]
    new_by_rule = collections.Counter(rule for rule, _ in new)
    for rule in sorted(counts_before.keys() | counts_after.keys()):
        counts = [counts_before[rule] if rule in ran_before else "not run", counts_after[rule] if rule in ran_after else "not run"]
        lines.append(f"| {rule} | {'no' if rule in stock else 'yes'} | {counts[0]} | {counts[1]} | "
                     f"{new_by_rule[rule] if rule in both else '-'} |")
    lines += ["", f"{len(both)} rules ran in both. {len(new)} markers are new, {gone} are gone; "
              f"{len(defects)} new markers lie in judged rules.", ""]

    layout = top = None
    if arguments.layout and defects:
        import klayout.db as db

        sys.path.insert(0, str(Path(__file__).resolve().parent))
        layout = db.Layout()
        layout.read(arguments.layout)
        top = layout.cell(arguments.top)
        if top is None:
            print(f"drc_compare: {arguments.layout} has no cell {arguments.top}", file=sys.stderr)
            return 2
    if defects:
        lines += ["## New markers in judged rules", ""]
        for rule, box in defects:
            lines.append(f"- {rule} at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}), box {box}")
            if layout is not None:
                lines += [f"  - {shape}" for shape in nearby_shapes(layout, top, rule, box)]
        lines.append("")
    lines += ["## New markers in rules that stock blocks break", ""]
    lines += [f"- {rule} ({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f})" for rule, box in new if rule in stock]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"drc_compare: {len(new)} new markers, {len(defects)} in judged rules; {arguments.out}")
    return 1 if defects else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
