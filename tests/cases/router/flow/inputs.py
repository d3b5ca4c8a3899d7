#!/usr/bin/env python3
"""Copies a flow's inputs into its work folder when their content changes, and drops the stages whose inputs changed."""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]
PREFIX = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_", "route": "5_", "final": "6_"}
LABELS = {"synthesis": "synth", "floorplan": "floorplan", "placement": "place", "clock tree": "cts",
          "routing": "route", "finishing": "final"}


def digest(*parts):
    sha = hashlib.sha256()
    for part in parts:
        sha.update(part if isinstance(part, bytes) else str(part).encode())
        sha.update(b"\0")
    return sha.hexdigest()


def copy_if_changed(source, target):
    """Copy only when the content differs, so that make's dates follow content."""
    data = Path(source).read_bytes()
    if target.exists() and target.read_bytes() == data:
        return False
    target.parent.mkdir(parents=True, exist_ok=True)
    temporary = target.with_suffix(target.suffix + ".new")
    temporary.write_bytes(data)
    os.replace(temporary, target)
    return True


def config_sections(path):
    """{stage: text} of a config file whose settings are grouped under stage labels; the head counts for synthesis."""
    sections, stage = {name: "" for name in STAGES}, "synth"
    for line in Path(path).read_text().splitlines():
        label = re.fullmatch(r"#\s*(.+?)\s*", line)
        if label and label[1].lower() in LABELS:
            stage = LABELS[label[1].lower()]
        sections[stage] += line + "\n"
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--config", action="append", required=True, help="a config file of the flow, in the order read")
    parser.add_argument("--work", required=True, help="WORK_HOME of the flow")
    parser.add_argument("--results", required=True, help="RESULTS_DIR of the flow")
    parser.add_argument("--settings", default="", help="command-line settings of the flow (synthesis)")
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=FILE",
                        help="a script that a stage sources (its hook)")
    parser.add_argument("--sdc", action="append", default=[], help="constraint files, copied beside the RTL")
    parser.add_argument("--macro-variable", required=True, help="the design.mk variable that lists the memories")
    arguments = parser.parse_args()

    root = Path.cwd()
    design = json.loads(Path(arguments.design).read_text())
    work = Path(arguments.work)
    inputs = work / "inputs"
    files = [root / name for name in design["files"]]
    missing = [str(name) for name in files if not name.exists()]
    if missing:
        sys.exit(f"inputs.py: missing design files: {', '.join(missing)}")

    copied = []
    for name in files:
        target = inputs / "rtl" / name.relative_to(root)
        copy_if_changed(name, target)
        copied.append(target)
    folders = []
    for folder in design.get("inc") or []:
        for name in sorted(glob.glob(str(root / folder / "**" / "*"), recursive=True)):
            if os.path.isfile(name):
                copy_if_changed(name, inputs / "rtl" / Path(name).relative_to(root))
        folders.append(inputs / "rtl" / folder)
    sdcs = []
    for name in arguments.sdc:
        target = inputs / "sdc" / Path(name).name
        copy_if_changed(name, target)
        sdcs.append(target)

    rtl_text = "".join(Path(name).read_text(errors="replace") for name in files)
    macros = [name for name in design.get("macros") or [] if isinstance(name, str)]
    macros = macros or sorted(set(re.findall(r"\b(fakeram7_\w+)\s", rtl_text)))
    defines = design.get("defines") or {}
    defines = [f"-D{key}" if value in (None, True, "") else f"-D{key}={value}" for key, value in
               (defines.items() if isinstance(defines, dict) else ((entry, None) for entry in defines))]
    made = (f"# written by inputs.py from {arguments.design}\n"
            f"export DESIGN_NAME = {design['top']}\n"
            f"export VERILOG_FILES = {' '.join(str(name.resolve()) for name in copied)}\n"
            f"export VERILOG_INCLUDE_DIRS = {' '.join(str(name.resolve()) for name in folders)}\n"
            f"export VERILOG_DEFINES = {' '.join(defines)}\n"
            f"export {arguments.macro_variable} = {' '.join(macros)}\n")
    copy_target = inputs / "design.mk"
    if not copy_target.exists() or copy_target.read_text() != made:
        copy_target.write_text(made)

    # stage hashes
    sections = {stage: "" for stage in STAGES}
    for name in arguments.config:
        for stage, text in config_sections(name).items():
            sections[stage] += text
    hooks = {stage: [] for stage in STAGES}
    for entry in arguments.stage:
        stage, _, name = entry.partition("=")
        if stage not in hooks:
            sys.exit(f"inputs.py: unknown stage {stage}; stages are {', '.join(STAGES)}")
        hooks[stage].append(Path(name))
    # A stamp holds the hash of the inputs that the stage's results were made from. Results of a changed stage and of
    # every later one are dropped, and the new stamps are written at once, since whatever the flow makes next is made
    # from the new inputs.
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    results = Path(arguments.results)
    chain, changed = "", None
    for stage in STAGES:
        extra = [made, arguments.settings, *(name.read_bytes() for name in copied + sdcs)] if stage == "synth" else []
        chain = digest(chain, sections[stage], *extra, *(f"{name.name}:{digest(name.read_bytes())}" for name in hooks[stage]))
        stamp = stamps / f"{stage}.sha256"
        if changed is None and not (stamp.exists() and stamp.read_text().strip() == chain):
            changed = stage
        if changed is not None:
            stamp.write_text(chain + "\n")
    if changed is None:
        return
    later = STAGES[STAGES.index(changed):]
    dropped = [path for stage in later for path in results.glob(PREFIX[stage] + "*")]
    if changed == "synth":
        dropped += [*results.glob("clock_period.txt"), *results.glob("mem*.json")]
    for path in dropped:
        path.unlink()
    print(f"inputs.py: the inputs of {changed} changed; {len(dropped)} results from {changed} on were dropped")

if __name__ == "__main__":
    main()
