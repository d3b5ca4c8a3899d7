#!/usr/bin/env python3
"""Writes copies of the kit's fakeram Liberty with every power figure set to zero, for judging the zero-current case."""

import argparse
import os
import re
import sys
from pathlib import Path


def zeroed(text):
    """The Liberty text with internal power tables and leakage at zero; timing is left as it is."""
    def table(match):
        return match[1] + re.sub(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", "0", match[2]) + match[3]

    text, tables = re.subn(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))", table, text)
    text, leakage = re.subn(r"(?<!default_)(cell_leakage_power\s*:\s*)[-+\d.eE]+", r"\g<1>0", text)
    return text, tables, leakage

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("masters", nargs="*")
    arguments = parser.parse_args()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for master in arguments.masters:
        text, tables, leakage = zeroed((platform / f"{master}.lib").read_text())
        powers = len(re.findall(r"\b(?:rise|fall)_power\s*\(", text))
        if tables != powers or leakage != 1:
            sys.exit(f"memory.py: {master}: zeroed {tables} of {powers} power tables and {leakage} leakage figures")
        (Path(arguments.out) / f"{master}.lib").write_text(text)
        print(f"memory.py: {master}: {tables} power tables and its leakage zeroed")


if __name__ == "__main__":
    main()
