"""Exit 1 unless reapply kept every record of the change list it was given, as its reapply.rpt and figures.json in
FOLDER say; exit 2 when either is missing, a line does not parse, or the report does not cover the list."""

import argparse
import json
import sys
from pathlib import Path

KINDS = ("strap", "via", "reroute")


def records_of(path):
    """(line number, record) of every strap, via and reroute record of a change list."""
    found = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip():
            record = json.loads(line)
            if record.get("type") in KINDS:
                found.append((number, record))
    return found


def main(folder, change_list):
    folder = Path(folder)
    report, figures = folder / "reapply.rpt", folder / "figures.json"
    for path in (report, figures, Path(change_list)):
        if not path.is_file():
            print(f"reapply_check: no {path}", file=sys.stderr)
            return 2
    try:
        given = records_of(change_list)
        summary = json.loads(figures.read_text()).get("reapply")
    except json.JSONDecodeError as error:
        print(f"reapply_check: cannot read {figures} or {change_list}: {error}", file=sys.stderr)
        return 2
    if not isinstance(summary, dict) or "kept" not in summary:
        print(f"reapply_check: {figures} has no reapply object", file=sys.stderr)
        return 2
    rows = []
    for line in report.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split(" ", 7)
        if len(words) < 6 or not words[0].isdigit() or words[1] not in KINDS \
                or words[5] not in ("kept", "dropped", "removed") or (words[5] != "kept" and len(words) < 7):
            print(f"reapply_check: {report} has a line that does not parse: {line!r}", file=sys.stderr)
            return 2
        rows.append(words)
    if [(int(row[0]), row[1]) for row in rows] != [(number, record["type"]) for number, record in given]:
        print(f"reapply_check: {report} does not give one line for each of the {len(given)} records of "
              f"{change_list}, in order", file=sys.stderr)
        return 2
    lost = [row for row in rows if row[5] != "kept"]
    if lost or summary["kept"] != len(given):
        for row in lost[:10]:
            print(f"reapply_check: {' '.join(row)}")
        print(f"reapply_check: {len(lost)} of {len(given)} records not kept (figures.json: {summary['kept']} kept)",
              file=sys.stderr)
        return 1
    print(f"reapply_check: every one of the {len(given)} records kept in {summary['passes']} passes")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="reapply_check.py")
    parser.add_argument("folder", help="the reapply run's output folder")
    parser.add_argument("changes", help="the change list that reapply was given")
    arguments = parser.parse_args()
    sys.exit(main(arguments.folder, arguments.changes))
