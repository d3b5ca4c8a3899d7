"""The project's bars on judged runs: drops against the start and the baseline, cells over budget, timing.

signoff judges each database on its own. The bars compare three of its runs (start, owner's baseline and the
tool's output) variant by variant, so they are read here from the runs' report.json and ir voltage files.
"""

import argparse
import csv
import json
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

NOT_LOADS = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
ITEM = re.compile(r"^(\w+)/(\w+)/(\w+)$")
WORST = re.compile(r"^(-?[\d.]+(?:e[+-]?\d+)?) ns \(at least")
MISSING = re.compile(r"; (\d+) of (\d+) endpoints miss, by ([\d.]+(?:e[+-]?\d+)?) ns in all$")
# The judge prints a check's worst slack to five significant digits and its total negative slack to four.
TOTAL_DIGITS = 4
# A positive worst slack may fall by this much, as the bar allowed before endpoints were compared.
POSITIVE_FALL_NS = 0.001
ROLES = {"recovery": "recovery", "removal": "removal", "clock gating setup": "gating_setup", "clock gating hold": "gating_hold"}
LIMIT_CHECKS = ("min_period", "max_skew")
LIMIT_ROW = re.compile(r"(\S+).*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*")
FANOUT_ROW = re.compile(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+\((MET|VIOLATED)\)\s*")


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


@dataclass
class Check:
    """One slack item of the judge's report, as printed, with the endpoints that fail it."""

    text: str
    worst_ns: float = None  # None where the text cannot be read
    total_ns: float = 0.0  # total negative slack, zero or less
    failing: int = 0
    endpoints: int = 0
    ends: dict = field(default_factory=dict)  # failing endpoint: slack in ns, from the judge's timer facts


def slack_items(folder):
    """{(kind, mode, corner): Check} from the slack check's items and the judge's timer facts beside them.

    report.json gives each item's worst slack, its path, and the count and sum of failing endpoints, but not the
    endpoints. Those come from timing/MODE/CORNER/ of the same run, which the judge read to make the item, and
    their count and sum must agree with the item's.
    """
    checks = _report(folder).get("checks", {})
    if "slack" not in checks:
        raise JudgeError(f"{folder} has no slack check")
    found, facts = {}, {}
    for item in checks["slack"]["items"]:
        match = ITEM.match(item["name"])
        if not match:
            continue
        kind, mode, corner = key = match.groups()
        worst = WORST.match(item["text"])
        if not worst:
            found[key] = Check(item["text"])
            continue
        missing = MISSING.search(item["text"])
        check = Check(item["text"], float(worst[1]), -float(missing[3]) if missing else 0.0,
                      int(missing[1]) if missing else 0, int(missing[2]) if missing else 0)
        if (mode, corner) not in facts:
            facts[mode, corner] = failing_endpoints(folder, mode, corner)
        check.ends = facts[mode, corner].get(kind, {})
        _agree(folder, key, check, missing[3] if missing else None)
        found[key] = check
    if not found:
        raise JudgeError(f"{folder}: the slack check gives no item")
    return found


def _agree(folder, key, check, printed):
    if len(check.ends) != check.failing:
        raise JudgeError(f"{folder}: {'/'.join(key)} counts {check.failing} failing endpoints, and its timer facts "
                         f"give {len(check.ends)}")
    if printed is None:
        return
    total, shown = -sum(check.ends.values()), float(printed)
    # half the last printed digit, and a little for the order of the judge's sum
    allowed = 0.51 * 10 ** (math.floor(math.log10(shown)) - TOTAL_DIGITS + 1) if shown > 0 else 1e-9
    if abs(total - shown) > allowed:
        raise JudgeError(f"{folder}: {'/'.join(key)} misses by {printed} ns in all, and its failing endpoints "
                         f"add up to {total:.6f} ns")


def failing_endpoints(folder, mode, corner):
    """{kind: {endpoint: slack ns}} of every endpoint with negative slack, read as the judge reads them."""
    place = Path(folder) / "timing" / mode / corner
    facts = place / "sta.tsv"
    if not facts.is_file():
        raise JudgeError(f"no timing/{mode}/{corner}/sta.tsv in {folder}")
    lines = facts.read_text().splitlines()
    if "end" not in lines:
        raise JudgeError(f"{facts} is cut off")
    ends = {}

    def add(kind, pin, slack):
        if slack < 0:
            kept = ends.setdefault(kind, {})
            kept[pin] = min(slack, kept.get(pin, slack))

    for line in lines:
        tag, *fields = line.split("\t")
        if tag == "slack":
            side, role, at_port, value, pin = fields[:5]
            kind = ROLES.get(role) or ("output_" if at_port == "1" else "") + ("setup" if side == "max" else "hold")
            add(kind, pin, float(value))
        elif tag == "width":
            add("pulse_width", fields[1], float(fields[0]))
    for kind in LIMIT_CHECKS:
        report = place / f"{kind}.rpt"
        if not report.is_file():
            raise JudgeError(f"no timing/{mode}/{corner}/{kind}.rpt in {folder}")
        for line in report.read_text().splitlines():
            if match := LIMIT_ROW.fullmatch(line):
                # the judge counts a violation printed as zero slack as a miss of 1e-6 ns
                slack = float(match[4])
                add(kind, match[1], min(slack, -1e-6) if match[5] == "VIOLATED" else slack)
            elif match := FANOUT_ROW.fullmatch(line):
                add(kind, match[1], float(match[2]) - float(match[3]))
            elif re.search(r"\d|MET|VIOLATED", line):
                raise JudgeError(f"cannot read {report}: {line}")
    return ends


def timing_verdict(before, after):
    """(figures, met, rule) of one check: no endpoint newly failing, WNS and TNS no worse as printed, no more failing
    endpoints, and a positive worst slack lower by at most POSITIVE_FALL_NS. rule names what decided."""
    if before.worst_ns is None or after.worst_ns is None:
        return f"unreadable: {after.text if before.worst_ns is not None else before.text}", False, "unreadable item"
    wns0, wns1 = min(0.0, before.worst_ns), min(0.0, after.worst_ns)
    newly = sorted(set(after.ends) - set(before.ends), key=lambda pin: (after.ends[pin], pin))
    broken = [rule for rule, fails in (
        ("newly failing endpoint", bool(newly)),
        ("WNS", wns1 < wns0),
        ("TNS", after.total_ns < before.total_ns),
        ("failing count", after.failing > before.failing),
        ("worst slack less 1 ps", after.worst_ns < before.worst_ns - POSITIVE_FALL_NS)) if fails]
    figures = (f"worst {before.worst_ns:.5g} -> {after.worst_ns:.5g} ns, TNS {before.total_ns:.4g} -> "
               f"{after.total_ns:.4g} ns, failing {before.failing} -> {after.failing}")
    if newly:
        shown = ", ".join(f"{pin} {after.ends[pin]:.6f}" for pin in newly[:3])
        figures += f", newly failing {shown}" + (f" and {len(newly) - 3} more" if len(newly) > 3 else "")
    return figures, not broken, ", ".join(broken) if broken else "every rule holds"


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


def judge(variants, budget_mv, unfixable=(), start_timing=None, output_timing=None):
    """Rows (bar, variant, figure, verdict, rule) for every bar; variants is [(name, start, baseline, output)] and
    unfixable the cells that judged proofs list. rule is what decided a timing item's verdict."""
    rows = []
    for name, start, baseline, output in variants:
        before, owner, after = net_drops(start), net_drops(baseline), net_drops(output)
        for net in sorted(before):
            if net not in after or net not in owner:
                raise JudgeError(f"{name}: {net} is judged on the start but not on every run")
            cut = 1 - after[net] / before[net]
            rows.append(("drop 25% below start", f"{name} {net}", f"{before[net]:.1f} -> {after[net]:.1f} mV ({100 * cut:.1f}%)", cut >= 0.25, ""))
            rows.append(("drop below baseline", f"{name} {net}", f"{after[net]:.1f} vs {owner[net]:.1f} mV", after[net] <= owner[net] - 0.1, ""))
        drops = instance_drops(output)
        over = sorted((value, cell) for cell, value in drops.items() if value > budget_mv and cell not in unfixable)
        worst = max(drops.values())
        text = f"{len(over)} cells over {budget_mv} mV, worst {worst:.1f} mV" + (f" at {over[-1][1]}" if over else "")
        if aside := sum(value > budget_mv and cell in unfixable for cell, value in drops.items()):
            text += f", besides {aside} listed unfixable"
        rows.append(("cells over budget", name, text, not over, ""))
    if start_timing and output_timing:
        before, after = slack_items(start_timing), slack_items(output_timing)
        for key in sorted(before):
            if key not in after:
                rows.append(("timing", "/".join(key), "not judged on the output", False, "not judged"))
                continue
            rows.append(("timing", "/".join(key), *timing_verdict(before[key], after[key])))
        for key in sorted(after.keys() - before.keys()):
            check = after[key]
            clean = check.worst_ns is not None and check.worst_ns >= 0
            rows.append(("timing", "/".join(key), f"not judged on the start, {check.text}", clean,
                         "only on the output" + ("" if clean else ", failing")))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="bars", description="The project's bars on three judged runs.")
    parser.add_argument("--variant", action="append", default=[], metavar="NAME:START:BASELINE:OUTPUT")
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--proofs", metavar="INDEX", help="the output's proofs.json")
    parser.add_argument("--proof-runs", metavar="FOLDER", help="the judged ir runs of the proof states, as NAME-VARIANT")
    parser.add_argument("--timing", nargs=2, metavar=("START", "OUTPUT"))
    parser.add_argument("--out", help="write the table here as well")
    arguments = parser.parse_args(argv)
    try:
        if not arguments.variant and not arguments.timing:
            raise JudgeError("give --variant, --timing or both")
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
    lines = ["| bar | where | figures | verdict | decided by |", "| --- | --- | --- | --- | --- |"]
    lines += [f"| {bar} | {where} | {text} | {'met' if ok else 'MISSED'} | {rule} |" for bar, where, text, ok, rule in rows]
    if table is not None:
        lines += ["", "| proof | cells | status | figures |", "| --- | --- | --- | --- |"]
        lines += [f"| {name} | {count} | {status} | {figures} |" for name, count, status, figures in table]
        if not table:
            lines.append("| none | 0 | no cell over the block budget in the tool's model | |")
        lines.append(f"\nunfixable cells listed from judged proofs: {', '.join(listed) if listed else 'none'} "
                     f"(at most {limit})")
    else:
        lines.append("\nno proof index given, so no cell is listed unfixable")
    missed = sum(not ok for _, _, _, ok, _ in rows)
    lines.append(f"\nbars: {len(rows) - missed} met, {missed} missed")
    print("\n".join(lines))
    if arguments.out:
        folders = sorted({str(Path(folder).parent) for _, *runs in variants for folder in runs}
                         | {str(Path(folder).parent) for folder in arguments.timing or ()})
        heading = f"Written by `python3 -m pdnaugment.bars` from the judged runs under {', '.join(folders)}.\n\n"
        Path(arguments.out).write_text(heading + "\n".join(lines) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
