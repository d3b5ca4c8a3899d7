"""Exit 1 unless two pairs of judged runs came to the same result: each check's verdict, every item's verdict and
text, and for ir the voltage of every instance. Arguments are FIRST SECOND folder pairs; 2 when one can't be read."""

import argparse
import json
import sys
from pathlib import Path


def verdicts(folder):
    report = json.loads((folder / "report.json").read_text())
    checks = report.get("checks")
    if not checks:
        raise ValueError(f"{folder}/report.json has no checks")
    # texts name files inside the run's own folder
    names = sorted({str(folder.resolve()), str(folder.absolute()), str(folder)}, key=len, reverse=True)

    def text(item):
        line = item.get("text", "")
        for name in names:
            line = line.replace(name, "RUN")
        return line

    return {name: (check["status"], [(item["name"], item["status"], text(item)) for item in check.get("items", [])])
            for name, check in checks.items()}


def voltages(folder):
    files = sorted((folder / "ir").glob("*.voltage.csv"))
    return {path.name: path.read_text() for path in files}


def differences(first, second):
    found = []
    ours, theirs = verdicts(first), verdicts(second)
    if ours.keys() != theirs.keys():
        found.append(f"checks {sorted(ours)} against {sorted(theirs)}")
    for name in sorted(ours.keys() & theirs.keys()):
        if ours[name][0] != theirs[name][0]:
            found.append(f"{name}: {ours[name][0]} against {theirs[name][0]}")
        for mine, other in zip(ours[name][1], theirs[name][1]):
            if mine != other:
                found.append(f"{name}/{mine[0]}: {mine[1]} {mine[2]!r} against {other[1]} {other[2]!r}")
        if len(ours[name][1]) != len(theirs[name][1]):
            found.append(f"{name}: {len(ours[name][1])} items against {len(theirs[name][1])}")
    if "ir" in ours:
        mine, other = voltages(first), voltages(second)
        if not mine or mine.keys() != other.keys():
            found.append(f"ir voltage files {sorted(mine)} against {sorted(other)}")
        found += [f"ir/{name}: instance voltages differ" for name in sorted(mine.keys() & other.keys())
                  if mine[name] != other[name]]
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, metavar="FIRST SECOND")
    folders = parser.parse_args(argv).folders
    if len(folders) % 2:
        parser.error("folders come in pairs")
    failed = False
    for first, second in zip(folders[::2], folders[1::2]):
        try:
            found = differences(first, second)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"same_result: {error}", file=sys.stderr)
            return 2
        for line in found:
            print(f"{first.name} / {second.name}: {line}")
        print(f"{first.name} / {second.name}: {'different' if found else 'same'}")
        failed |= bool(found)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
