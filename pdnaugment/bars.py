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


def judge(variants, budget_mv, unfixable=(), start_timing=None, output_timing=None, resolution_ns=0.001):
    """Rows (bar, variant, figure, verdict) for every bar; variants is [(name, start, baseline, output)]."""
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
    parser.add_argument("--unfixable", default="", help="a file of listed unfixable cells, one a line")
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
        unfixable = set(Path(arguments.unfixable).read_text().split()) if arguments.unfixable else set()
        rows = judge(variants, arguments.budget_mv, unfixable, *(arguments.timing or (None, None)))
    except (JudgeError, OSError) as error:
        print(f"bars: error: {error}", file=sys.stderr)
        return 2
    lines = ["| bar | where | figures | verdict |", "| --- | --- | --- | --- |"]
    lines += [f"| {bar} | {where} | {text} | {'met' if ok else 'MISSED'} |" for bar, where, text, ok in rows]
    missed = sum(not ok for *_, ok in rows)
    lines.append(f"\nbars: {len(rows) - missed} met, {missed} missed")
    print("\n".join(lines))
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
