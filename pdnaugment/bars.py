"""The project's bars on judged runs: drops against the start and the baseline, cells over budget, timing.

signoff judges each database on its own. The bars compare three of its runs (start, owner's baseline and the
tool's output) variant by variant, so they are read here from the runs' report.json and ir voltage files.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NOT_LOADS = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
ITEM = re.compile(r"^(\w+)/(\w+)/(\w+)$")


class JudgeError(Exception):
    """A judged run that cannot be read: a missing file, item or figure."""


def _report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise JudgeError(f"no report.json in {folder}")
    return json.loads(path.read_text())


def net_drops(folder):
    """{net: worst drop in mV} from the ir check's drop items."""
    checks = _report(folder).get("checks", {})
    if "ir" not in checks:
        raise JudgeError(f"{folder} has no ir check")
    found = {}
    for item in checks["ir"]["items"]:
        if item["name"].startswith("drop/"):
            match = re.search(r"([\d.]+) mV at", item["text"])
            if not match:
                raise JudgeError(f"{folder}: cannot read the drop of {item['name']}: {item['text']}")
            found[item["name"][5:]] = float(match[1])
    if not found:
        raise JudgeError(f"{folder}: the ir check gives no drop item")
    return found


def instance_drops(folder, power="VDD", ground="VSS", nominal_v=0.70):
    """{standard cell: VDD drop plus VSS rise in mV} from the ir voltage files and the power report's cells."""
    folder = Path(folder)
    cells = {}
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise JudgeError(f"no power/instances.tsv in {folder}")
    with open(table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cells[row["instance"].replace("\\", "")] = row["cell"]
    volts = {}
    for net in (power, ground):
        path = folder / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise JudgeError(f"no ir/{net}.voltage.csv in {folder}")
        with open(path) as stream:
            volts[net] = {row["Instance"].replace("\\", ""): float(row["Voltage"]) for row in csv.DictReader(stream)}
    found = {}
    for name, cell in cells.items():
        if NOT_LOADS.match(cell) or cell.startswith("fakeram") or name not in volts[power] or name not in volts[ground]:
            continue
        found[name] = 1e3 * ((nominal_v - volts[power][name]) + volts[ground][name])
    if not found:
        raise JudgeError(f"{folder}: no standard cell has a voltage on both nets")
    return found


def slack_items(folder):
    """{(kind, mode, corner): (WNS ns, TNS ns, failing endpoints)} from the slack check's items."""
    checks = _report(folder).get("checks", {})
    if "slack" not in checks:
        raise JudgeError(f"{folder} has no slack check")
    found = {}
    for item in checks["slack"]["items"]:
        match = ITEM.match(item["name"])
        value = re.match(r"(-?[\d.e+-]+) ns", item["text"])
        if not match or not value:
            continue
        missing = re.search(r"; (\d+) of \d+ endpoints miss, by ([\d.e+-]+) ns", item["text"])
        found[match.groups()] = (float(value[1]), -float(missing[2]) if missing else 0.0, int(missing[1]) if missing else 0)
    if not found:
        raise JudgeError(f"{folder}: the slack check gives no readable item")
    return found


def unfixable_limit(standard_cells):
    """The specification's count of unfixable cells: at most five, and at most 0.01% of the standard cells."""
    return min(5, int(standard_cells) // 10000)


def judged_proofs(index, runs, variants, output_drops, budget_mv):
    """The cells that judged proof states list as unfixable, and a table row for every proof of the index.

    index is a run's proofs.json, runs the folder that holds each written proof state's judged ir runs as
    NAME-VARIANT, variants the variant names and output_drops {variant: {cell: mV}} of the output. A proof
    state is judged when every variant's run can be read. A cell is unfixable when it is over budget_mv in
    some variant of the output and its judged proof state leaves it over budget_mv in some variant, unless
    the state lacks candidates of the model's proof (left_out). At most the specification's count of cells is
    listed, worst first. Returns (listed cells, [(proof, cells, status, figures)], limit).
    """
    worst = {}
    for drops in output_drops.values():
        for cell, value in drops.items():
            if value > budget_mv:
                worst[cell] = max(value, worst.get(cell, value))
    standard = max(len(drops) for drops in output_drops.values())
    limit = unfixable_limit(standard)
    qualified, table = {}, []
    for proof in index["proofs"]:
        name = proof.get("name")
        cells = [entry["instance"] for entry in proof.get("cells", [])]
        label = name or f"model proof {proof['group']}"
        if not proof.get("database"):
            table.append((label, len(cells), f"{proof['verdict']} in the model, no database written",
                          f"model {proof['model_mv']['output']:.1f} -> {proof['model_mv']['proof']:.1f} mV"))
            continue
        missing, judged = [], {}
        for variant in variants:
            folder = Path(runs) / f"{name}-{variant}"
            try:
                judged[variant] = instance_drops(folder)
            except JudgeError as error:
                missing.append(f"{variant} ({error})")
        if missing:
            table.append((label, len(cells), "not judged", "missing " + "; ".join(missing)))
            continue
        over = {cell for cell in cells if cell in worst
                and any(judged[variant].get(cell, 0.0) > budget_mv for variant in variants)}
        figures = ", ".join(f"{variant} {max((judged[variant].get(cell, 0.0) for cell in cells), default=0.0):.1f} mV"
                            for variant in variants)
        if proof.get("left_out"):
            table.append((label, len(cells), f"judged, but not a proof: {proof['left_out']} candidates that need a "
                          f"reroute are not in its database", f"worst of its cells {figures}"))
            continue
        table.append((label, len(cells), f"judged, {len(over)} of its cells still over {budget_mv} mV",
                      f"worst of its cells {figures}"))
        for cell in over:
            qualified[cell] = worst[cell]
    listed = [cell for cell, _ in sorted(qualified.items(), key=lambda item: (-item[1], item[0]))][:limit]
    return listed, table, limit


def judge(variants, budget_mv, unfixable=(), start_timing=None, output_timing=None, resolution_ns=0.001):
    """Rows (bar, variant, figure, verdict) for every bar; variants is [(name, start, baseline, output)] and
    unfixable the cells that judged proofs list."""
    rows = []
    for name, start, baseline, output in variants:
        before, owner, after = net_drops(start), net_drops(baseline), net_drops(output)
        for net in sorted(before):
            if net not in after or net not in owner:
                raise JudgeError(f"{name}: {net} is judged on the start but not on every run")
            cut = 1 - after[net] / before[net]
            rows.append(("drop 25% below start", f"{name} {net}", f"{before[net]:.1f} -> {after[net]:.1f} mV ({100 * cut:.1f}%)", cut >= 0.25))
            rows.append(("drop below baseline", f"{name} {net}", f"{after[net]:.1f} vs {owner[net]:.1f} mV", after[net] <= owner[net] - 0.1))
        drops = instance_drops(output)
        over = sorted((value, cell) for cell, value in drops.items() if value > budget_mv and cell not in unfixable)
        worst = max(drops.values())
        text = f"{len(over)} cells over {budget_mv} mV, worst {worst:.1f} mV" + (f" at {over[-1][1]}" if over else "")
        if aside := sum(value > budget_mv and cell in unfixable for cell, value in drops.items()):
            text += f", besides {aside} listed unfixable"
        rows.append(("cells over budget", name, text, not over))
    if start_timing and output_timing:
        before, after = slack_items(start_timing), slack_items(output_timing)
        for key in sorted(before):
            if key not in after:
                rows.append(("timing", "/".join(key), "not judged on the output", False))
                continue
            (wns0, tns0, fail0), (wns1, tns1, fail1) = before[key], after[key]
            ok = wns1 >= wns0 - resolution_ns and tns1 >= tns0 - resolution_ns * max(fail0, 1) and fail1 <= fail0
            rows.append(("timing", "/".join(key), f"WNS {wns0:.4f} -> {wns1:.4f} ns, TNS {tns0:.4f} -> {tns1:.4f}, failing {fail0} -> {fail1}", ok))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bars", description="The project's bars on three judged runs.")
    parser.add_argument("--variant", action="append", required=True, metavar="NAME:START:BASELINE:OUTPUT")
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--proofs", metavar="INDEX", help="the output's proofs.json")
    parser.add_argument("--proof-runs", metavar="FOLDER", help="the judged ir runs of the proof states, as NAME-VARIANT")
    parser.add_argument("--timing", nargs=2, metavar=("START", "OUTPUT"))
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args(argv)
    try:
        variants = []
        for text in arguments.variant:
            parts = text.split(":")
            if len(parts) != 4:
                raise JudgeError(f"--variant {text} is not NAME:START:BASELINE:OUTPUT")
            variants.append(tuple(parts))
        listed, table, limit = [], None, None
        if arguments.proofs:
            if not arguments.proof_runs:
                raise JudgeError("--proofs needs --proof-runs")
            index = json.loads(Path(arguments.proofs).read_text())
            output = {name: instance_drops(folder) for name, _, _, folder in variants}
            listed, table, limit = judged_proofs(index, arguments.proof_runs, [name for name, *_ in variants], output,
                                                 arguments.budget_mv)
        rows = judge(variants, arguments.budget_mv, set(listed), *(arguments.timing or (None, None)))
    except (JudgeError, OSError, ValueError, KeyError) as error:
        print(f"bars: error: {error}", file=sys.stderr)
        return 2
    lines = ["| bar | where | figures | verdict |", "| --- | --- | --- | --- |"]
    lines += [f"| {bar} | {where} | {text} | {'met' if ok else 'MISSED'} |" for bar, where, text, ok in rows]
    if table is not None:
        lines += ["", "| proof | cells | status | figures |", "| --- | --- | --- | --- |"]
        lines += [f"| {name} | {count} | {status} | {figures} |" for name, count, status, figures in table]
        if not table:
            lines.append("| none | 0 | no cell over the block budget in the tool's model | |")
        lines.append(f"\nunfixable cells listed from judged proofs: {', '.join(listed) if listed else 'none'} "
                     f"(at most {limit})")
    else:
        lines.append("\nno proof index given, so no cell is listed unfixable")
    missed = sum(not ok for *_, ok in rows)
    lines.append(f"\nbars: {len(rows) - missed} met, {missed} missed")
    print("\n".join(lines))
    if arguments.out:
        folders = sorted({str(Path(folder).parent) for _, *runs in variants for folder in runs})
        heading = f"Written by `python3 -m pdnaugment.bars` from the judged runs under {', '.join(folders)}.\n\n"
        Path(arguments.out).write_text(heading + "\n".join(lines) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
