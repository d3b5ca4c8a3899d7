#!/usr/bin/env python3
"""Run every planted fault of tests/faults/table.csv: python3 tests/faults/run.py [ID ...]."""

import csv
import difflib
import io
import os
import py_compile
import random
import re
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
# Tests written after a row was drawn that also cover its file. They run after the row's own check.
MORE_CHECKS = {
    "pdnaugment/network.py": "tests/unit/test_grid_solver.py",
    "pdnaugment/solver.py": "tests/unit/test_grid_solver.py",
}
# pytest exits 0 or 1 when every test ran; 2 to 5 mean an interrupt, a collection error or a broken harness
RAN = (0, 1)
TIMED_OUT = re.compile(r"ran past \d+ s|TimeoutExpired")
HARNESS = re.compile(r"is not on PATH")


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
    """{test id: (outcome, text)} from a JUnit file; outcome passed, failed, timeout, harness, error or skipped."""
    results = {}
    if not path.is_file():
        return results
    for case in ElementTree.parse(path).getroot().iter("testcase"):
        name = f"{case.get('classname')}::{case.get('name')}"
        failure, error, skipped = case.find("failure"), case.find("error"), case.find("skipped")
        if failure is not None:
            # a failure in the test's call: an assertion, or an exception of the code under test
            message = (failure.get("message") or "").strip()
            outcome = "timeout" if TIMED_OUT.search(message) else "harness" if HARNESS.search(message) else "failed"
            results[name] = (outcome, message)
        elif error is not None:
            # an error in a fixture's setup or teardown
            results[name] = ("error", error.get("message") or "")
        elif skipped is not None:
            results[name] = ("skipped", "")
        else:
            results[name] = ("passed", "")
    return results


def check_of(row):
    """The row's check with the tests added since it was drawn."""
    more = MORE_CHECKS.get(row["file"])
    return row["check"] if not more or more in row["check"].split() else f"{row['check']} {more}"


def run_check(folder, check, report):
    command = [*two_cores(), *shlex.split(check), f"--junitxml={report}"]
    environment = dict(os.environ, PYTHONPATH=str(folder), PYTHONDONTWRITEBYTECODE="1")
    report.unlink(missing_ok=True)
    started = time.monotonic()
    try:
        completed = subprocess.run(command, cwd=folder, env=environment, capture_output=True, text=True,
                                   timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "timeout", {}, time.monotonic() - started
    (report.with_suffix(".log")).write_text(completed.stdout + completed.stderr)
    return completed.returncode, junit(report), time.monotonic() - started


def main(argv):
    # A fault is caught when a test that passes on a clean copy fails with the fault in place: on an assertion,
    # or because the code under test raised, since pytest reports both as the test's failure. A collection
    # error, a fixture's error, a time-out and a failure of the harness itself (a missing tool) catch nothing.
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
    for check in sorted({check_of(row) for row in chosen}):
        report = WORK / f"clean_{len(baseline)}.xml"
        code, results, seconds = run_check(clean, check, report)
        passing = {name for name, (outcome, _) in results.items() if outcome == "passed"} if code in RAN else set()
        baseline[check] = passing
        print(f"clean: {check}: {len(passing)} of {len(results)} tests pass ({seconds:.0f} s)")
        idle = sorted(name for name in results if name not in passing)
        if idle:
            print(f"  these catch nothing, since they fail on the clean copy: {', '.join(idle[:4])}"
                  + (f" and {len(idle) - 4} more" if len(idle) > 4 else ""))
        if not passing:
            print(f"run.py: the check '{check}' passes no test on a clean copy (exit {code})", file=sys.stderr)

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
        check = check_of(row)
        code, results, seconds = run_check(folder, check, WORK / f"{row['id']}.xml")
        if code == "timeout":
            outcome_rows.append((row["id"], "timeout", f"{how}; the check ran past {TIMEOUT_S} s"))
            continue
        if code not in RAN:
            outcome_rows.append((row["id"], "harness", f"{how}; pytest stopped with exit {code} ({seconds:.0f} s)"))
            print(f"{row['id']} {row['file']}:{number} {row['operator']}: harness, exit {code}", flush=True)
            continue
        outcomes = {name: outcome for name, (outcome, _) in results.items() if name in baseline[check]}
        caught = sorted(name for name, outcome in outcomes.items() if outcome == "failed")
        other = sorted(name for name, outcome in outcomes.items() if outcome not in ("passed", "failed"))
        if caught:
            status, detail = "caught", f"{how}; {len(caught)} tests, such as {caught[0]} ({seconds:.0f} s)"
        elif other:
            status = outcomes[other[0]]
            detail = f"{how}; {len(other)} tests gave {status} (such as {other[0]}), none failed ({seconds:.0f} s)"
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
