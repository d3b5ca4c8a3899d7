#!/usr/bin/env python3
"""Add planted faults to tests/faults/table.csv: python3 tests/faults/draw.py [--tool N] [--constraints N] [--files PATH ...]."""

import argparse
import csv
import io
import keyword
import py_compile
import random
import re
import shutil
import subprocess
import sys
import tempfile
import tokenize
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "table.csv"
COLUMNS = ["id", "file", "line", "text", "operator", "faulty", "check", "note"]
OPERATORS = ("flip comparison", "constant step", "swap plus minus", "drop condition", "halve setting")
SEED = 20261221

UNIT = "python3 -m pytest -q -p no:cacheprovider"
# the unit tests that cover each file
CHECKS = {
    "pdnaugment/runfile.py": "tests/unit/test_input_errors.py",
    "pdnaugment/cli.py": "tests/unit/test_input_errors.py",
    "pdnaugment/occupancy.py": "tests/unit/test_occupancy.py",
    "pdnaugment/snapshot.py": "tests/unit/test_occupancy.py tests/unit/test_ties.py",
    "pdnaugment/vias.py": "tests/unit/test_ties.py",
    "pdnaugment/network.py": "tests/unit/test_solver.py tests/unit/test_adjoint.py tests/unit/test_selection.py tests/unit/test_grid_solver.py",
    "pdnaugment/solver.py": "tests/unit/test_solver.py tests/unit/test_adjoint.py tests/unit/test_selection.py tests/unit/test_grid_solver.py",
    "pdnaugment/ranking.py": "tests/unit/test_adjoint.py tests/unit/test_selection.py",
    "pdnaugment/select.py": "tests/unit/test_selection.py",
    "pdnaugment/hotspots.py": "tests/unit/test_hotspots.py",
    "pdnaugment/changes.py": "tests/unit/test_changes.py",
    "pdnaugment/odb/apply.py": "tests/unit/test_changes.py",
    "pdnaugment/odb/dump.py": "tests/unit/test_changes.py",
    "pdnaugment/keep.py": "tests/unit/test_reapply.py tests/unit/test_reapply_carried.py",
    "tests/cases/router/flow/func.sdc": "tests/unit/test_router_constraints.py",
    "tests/cases/router/ci.run.toml": "tests/unit/test_router_run_file.py",
}
CONSTRAINTS = ("tests/cases/router/flow/func.sdc", "tests/cases/router/ci.run.toml")


def committed(path):
    """The file's text at HEAD, or None when HEAD has no such file."""
    found = subprocess.run(["git", "-C", str(ROOT), "show", f"HEAD:{path}"], capture_output=True, text=True)
    return found.stdout if found.returncode == 0 else None


# faults of one line

def step(number, rng):
    """A numeric literal one step away: the last digit up or down by one."""
    direction = rng.choice((1, -1))
    if re.fullmatch(r"\d+", number):
        value = int(number) + direction
        return str(value if value >= 0 else int(number) + 1)
    whole, _, fraction = number.partition(".")
    scale = 10 ** len(fraction)
    value = round(float(number) * scale) + direction
    if value < 0:
        value += 2
    text = f"{value / scale:.{len(fraction)}f}"
    return text


def halve(number):
    if re.fullmatch(r"\d+", number):
        return str(int(number) // 2)
    whole, _, fraction = number.partition(".")
    return f"{float(number) / 2:.{max(len(fraction), 1) + 1}f}".rstrip("0").rstrip(".") or "0"


FLIPS = {"<": ">=", ">=": "<", ">": "<=", "<=": ">", "==": "!=", "!=": "=="}


def python_faults(line, rng):
    """(operator, faulty line) for every fault the fixed operators make of one line of Python."""
    try:
        tokens = list(tokenize.generate_tokens(io.StringIO(line.strip() + "\n").readline))
    except (tokenize.TokenError, IndentationError, SyntaxError):
        return []
    indent = line[:len(line) - len(line.lstrip())]
    body = line.strip()
    found = []

    def replace(token, text):
        start, end = token.start[1], token.end[1]
        return indent + body[:start] + text + body[end:]

    previous = None
    for token in tokens:
        if token.type == tokenize.OP and token.string in FLIPS:
            found.append(("flip comparison", replace(token, FLIPS[token.string])))
        if token.type == tokenize.NUMBER and re.fullmatch(r"\d+(\.\d+)?", token.string):
            found.append(("constant step", replace(token, step(token.string, rng))))
            if previous is not None and previous.string == "=" :
                found.append(("halve setting", replace(token, halve(token.string))))
        if token.type == tokenize.OP and token.string in "+-" and previous is not None and (
                previous.type in (tokenize.NAME, tokenize.NUMBER) and previous.string not in keyword.kwlist
                or previous.string in ")]"):
            found.append(("swap plus minus", replace(token, "-" if token.string == "+" else "+")))
        if token.type not in (tokenize.NL, tokenize.NEWLINE, tokenize.COMMENT):
            previous = token
    condition = re.match(r"(if|elif) (.+):\s*(#.*)?$", body)
    if condition and condition.group(2).strip() != "True":
        found.append(("drop condition", f"{indent}{condition.group(1)} True:"))
    return found


def tcl_faults(line, rng):
    """(operator, faulty line) for every fault the fixed operators make of one line of Tcl or TOML."""
    body = line.split("#", 1)[0]
    found = []
    for match in re.finditer(r"(?<![\w.*/$-])(\d+(?:\.\d+)?)(?![\w.*/])", body):
        number = match.group(1)
        found.append(("constant step", line[:match.start(1)] + step(number, rng) + line[match.end(1):]))
        if re.match(r"\s*(set \w+|\w+\s*=)\s*$", body[:match.start(1)]):
            found.append(("halve setting", line[:match.start(1)] + halve(number) + line[match.end(1):]))
    for match in re.finditer(r"\b(eq|ne)\b|(<=|>=|==|!=|<|>)", body):
        word = match.group(0)
        flipped = {"eq": "ne", "ne": "eq", **FLIPS}[word]
        found.append(("flip comparison", line[:match.start()] + flipped + line[match.end():]))
    for match in re.finditer(r"(?<=\w) ([+-]) (?=[\w$(])", body):
        swapped = "-" if match.group(1) == "+" else "+"
        found.append(("swap plus minus", line[:match.start(1)] + swapped + line[match.end(1):]))
    return found


def code_lines(path, text):
    """Line numbers (from 1) that hold code: no blank, comment or docstring line."""
    lines = text.splitlines()
    if not path.endswith(".py"):
        return [number for number, line in enumerate(lines, 1) if line.strip() and not line.strip().startswith("#")]
    strings = set()
    for token in tokenize.generate_tokens(io.StringIO(text).readline):
        if token.type == tokenize.STRING and token.start[0] != token.end[0]:
            strings.update(range(token.start[0], token.end[0] + 1))
        elif token.type == tokenize.STRING and token.line.strip() == token.string.strip():
            strings.add(token.start[0])
    return [number for number, line in enumerate(lines, 1)
            if line.strip() and not line.strip().startswith(("#", "@", "import ", "from ")) and number not in strings]


def faults_of(path, line, rng):
    return python_faults(line, rng) if path.endswith(".py") else tcl_faults(line, rng)


# building

def builds(path, text):
    """Whether the file with this text still builds: Python compiles, constraints source."""
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        if path.endswith(".py"):
            target = folder / "faulty.py"
            target.write_text(text)
            try:
                py_compile.compile(str(target), doraise=True)
                return True
            except py_compile.PyCompileError:
                return False
        if path.endswith(".sdc"):
            source = ROOT / path
            for sibling in source.parent.glob("*.sdc"):
                shutil.copy(sibling, folder / sibling.name)
            (folder / source.name).write_text(text)
            recorder = ROOT / "tests" / "unit" / "sdc_record.tcl"
            return all(subprocess.run(["tclsh", str(recorder), str(folder / name)], capture_output=True,
                                      timeout=60).returncode == 0 for name in ("func.sdc", "aux.sdc"))
        if path.endswith(".toml"):
            import tomllib
            try:
                tomllib.loads(text)
                return True
            except tomllib.TOMLDecodeError:
                return False
    return False


def draw(rows, pool, count, rng, note=""):
    """Add count rows drawn from pool (paths that HEAD holds). Rows already in the table are never changed, and
    a fault that does not build is drawn again."""
    texts = {path: committed(path) for path in pool}
    texts = {path: text for path, text in texts.items() if text is not None}
    candidates = []
    for path, text in texts.items():
        lines = text.splitlines()
        for number in code_lines(path, text):
            if faults_of(path, lines[number - 1], random.Random(0)):
                candidates.append((path, number))
    taken = {(row["file"], int(row["line"])) for row in rows}
    added = 0
    while added < count and candidates:
        path, number = candidates.pop(rng.randrange(len(candidates)))
        if (path, number) in taken:
            continue
        lines = texts[path].splitlines()
        operator, faulty = rng.choice(faults_of(path, lines[number - 1], rng))
        changed = lines[:number - 1] + [faulty] + lines[number:]
        if faulty == lines[number - 1] or not builds(path, "\n".join(changed) + "\n"):
            continue
        rows.append({"id": f"F{len(rows) + 1:02d}", "file": path, "line": str(number), "text": lines[number - 1],
                     "operator": operator, "faulty": faulty, "check": f"{UNIT} {CHECKS[path]}", "note": note})
        taken.add((path, number))
        added += 1
    return added


def main(argv):
    parser = argparse.ArgumentParser(prog="draw.py")
    parser.add_argument("--tool", type=int, default=4, help="faults to draw in the tool's sources")
    parser.add_argument("--constraints", type=int, default=2, help="faults to draw in the constraints and run file")
    parser.add_argument("--files", nargs="+", metavar="PATH", help="draw the tool's faults from these sources only")
    arguments = parser.parse_args(argv)

    rows = []
    if TABLE.is_file():
        with open(TABLE, newline="") as stream:
            rows = list(csv.DictReader(stream))
    rng = random.Random(SEED + len(rows))

    tool = [path for path in CHECKS if path.startswith("pdnaugment/") and (not arguments.files or path in arguments.files)]
    if arguments.files and sorted(tool) != sorted(set(arguments.files)):
        print(f"draw.py: no covering tests are listed for {', '.join(sorted(set(arguments.files) - set(tool)))}",
              file=sys.stderr)
        return 1
    constraints = [path for path in CONSTRAINTS if committed(path) is not None]
    if arguments.constraints and not constraints:
        print("draw.py: HEAD holds none of the constraint files", file=sys.stderr)
        return 1
    added = draw(rows, constraints, arguments.constraints, rng) + draw(rows, tool, arguments.tool, rng)

    with open(TABLE, "w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"added {added} faults; {len(rows)} rows in {TABLE.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
