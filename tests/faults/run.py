#!/usr/bin/env python3
"""Run every planted fault of tests/faults/table.csv: python3 tests/faults/run.py [ID ...]."""

import csv
import difflib
import io
import os
import py_compile
import random
import shlex
import shutil
import subprocess
import sys
import tarfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from draw import COLUMNS, ROOT, TABLE, faults_of  # noqa: E402

WORK = ROOT / "build" / "tests" / "faults"
# fixtures that the unit tests read from the build folder, shared read-only by every copy
SHARED = ["tests/gcd"]
TIMEOUT_S = 600


def two_cores():
    allowed = sorted(os.sched_getaffinity(0))
    return ["taskset", "-c", ",".join(map(str, allowed[-2:]))] if shutil.which("taskset") else []


def fresh_copy(folder):
    """The committed project in folder, with a build folder that links the shared fixtures."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "HEAD"], capture_output=True, check=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")
    build = folder / "build"
    build.mkdir()
    for relative in SHARED:
        source = ROOT / "build" / relative
        if not source.exists():
            raise SystemExit(f"run.py: no {source}; run tests/unit/routed_gcd.sh and the unit tests first")
        (build / relative).parent.mkdir(parents=True, exist_ok=True)
        (build / relative).symlink_to(source)
    return folder


def locate(lines, row):
    """(line number, faulty line, how it was found) for a row, following its line if it moved or changed."""
    number, text = int(row["line"]), row["text"]
    if number <= len(lines) and lines[number - 1] == text:
        return number, row["faulty"], "as drawn"
    same = [index + 1 for index, line in enumerate(lines) if line == text]
    if same:
        nearest = min(same, key=lambda index: abs(index - number))
        return nearest, row["faulty"], f"moved to line {nearest}"
    # rewritten: the most similar line that takes the same operator, nearest first among equals
    best = None
    for index, line in enumerate(lines, 1):
        options = [faulty for operator, faulty in faults_of(row["file"], line, random.Random(0))
                   if operator == row["operator"]]
        if not options:
            continue
        score = (difflib.SequenceMatcher(None, line.strip(), text.strip()).ratio(), -abs(index - number))
        if best is None or score > best[0]:
            best = (score, index, options[0])
    if best is None or best[0][0] < 0.6:
        return None, None, "its line and logic are gone"
    return best[1], best[2], f"rewritten, now line {best[1]}"


def junit(path):
    """{test id: (outcome, text)} from a JUnit file; outcome passed, assertion, error or skipped."""
    results = {}
    if not path.is_file():
        return results
    for case in ElementTree.parse(path).getroot().iter("testcase"):
        name = f"{case.get('classname')}::{case.get('name')}"
        failure, error, skipped = case.find("failure"), case.find("error"), case.find("skipped")
        if failure is not None:
            # pytest gives an assert statement's failure as "assert ..." or "AssertionError: ...", and any other
            # exception (pytest.fail on a time-out too) by its own name
            message = (failure.get("message") or "").lstrip()
            asserted = message.startswith(("assert ", "AssertionError"))
            results[name] = ("assertion" if asserted else "error", message)
        elif error is not None:
            results[name] = ("error", error.get("message") or "")
        elif skipped is not None:
            results[name] = ("skipped", "")
        else:
            results[name] = ("passed", "")
    return results


def run_check(folder, check, report):
    command = [*two_cores(), *shlex.split(check), f"--junitxml={report}"]
    environment = dict(os.environ, PYTHONPATH=str(folder), PYTHONDONTWRITEBYTECODE="1")
    started = time.monotonic()
    try:
        completed = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                                   timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "timeout", {}, time.monotonic() - started
    (report.with_suffix(".log")).write_text(completed.stdout + completed.stderr)
    return completed.returncode, junit(report), time.monotonic() - started


def main(argv):
    # A fault is caught when a test that passes on a clean copy fails on an assertion with the fault in place.
    # A test that errs, or meets an exception of the tool, or runs out of time catches nothing.
    with open(TABLE, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or list(rows[0].keys()) != COLUMNS:
        print(f"run.py: {TABLE} is empty or lacks the columns {', '.join(COLUMNS)}", file=sys.stderr)
        return 1
    chosen = [row for row in rows if not argv or row["id"] in argv]
    WORK.mkdir(parents=True, exist_ok=True)

    # every check on a clean copy first: only the tests that pass there can catch a fault
    baseline = {}
    clean = fresh_copy(WORK / "clean")
    for check in sorted({row["check"] for row in chosen}):
        report = WORK / f"clean_{len(baseline)}.xml"
        code, results, seconds = run_check(clean, check, report)
        passing = {name for name, (outcome, _) in results.items() if outcome == "passed"}
        baseline[check] = passing
        print(f"clean: {check}: {len(passing)} of {len(results)} tests pass ({seconds:.0f} s)")
        if not passing:
            print(f"run.py: the check '{check}' passes no test on a clean copy", file=sys.stderr)

    outcome_rows = []
    for row in chosen:
        if row["note"].startswith("equivalent"):
            outcome_rows.append((row["id"], "equivalent", row["note"]))
            continue
        folder = fresh_copy(WORK / row["id"])
        target = folder / row["file"]
        if not target.is_file():
            outcome_rows.append((row["id"], "gone", f"{row['file']} is no longer in the project"))
            continue
        lines = target.read_text().splitlines()
        number, faulty, how = locate(lines, row)
        if number is None:
            outcome_rows.append((row["id"], "gone", how))
            continue
        lines[number - 1] = faulty
        target.write_text("\n".join(lines) + "\n")
        if target.suffix == ".py":
            try:
                py_compile.compile(str(target), doraise=True)
            except py_compile.PyCompileError:
                outcome_rows.append((row["id"], "no build", how))
                continue
        code, results, seconds = run_check(folder, row["check"], WORK / f"{row['id']}.xml")
        if code == "timeout":
            outcome_rows.append((row["id"], "timeout", f"{how}; the check ran past {TIMEOUT_S} s"))
            continue
        caught = sorted(name for name, (outcome, _) in results.items()
                        if outcome == "assertion" and name in baseline[row["check"]])
        crashed = sorted(name for name, (outcome, _) in results.items()
                         if outcome == "error" and name in baseline[row["check"]])
        if caught:
            status, detail = "caught", f"{how}; {len(caught)} tests, such as {caught[0]} ({seconds:.0f} s)"
        elif crashed:
            status, detail = "crash", f"{how}; {len(crashed)} tests crashed, such as {crashed[0]}, none asserted"
        else:
            status, detail = "missed", f"{how}; every test that passed on the clean copy passes ({seconds:.0f} s)"
        outcome_rows.append((row["id"], status, detail))
        print(f"{row['id']} {row['file']}:{number} {row['operator']}: {status}, {detail}", flush=True)

    with open(WORK / "results.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["id", "status", "detail"])
        writer.writerows(outcome_rows)
    counted = [status for _, status, _ in outcome_rows if status != "equivalent"]
    print(f"{counted.count('caught')} of {len(counted)} faults caught; results in {WORK / 'results.csv'}")
    return 0 if counted and all(status == "caught" for status in counted) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
