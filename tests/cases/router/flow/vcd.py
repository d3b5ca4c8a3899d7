#!/usr/bin/env python3
"""VCD of each mode's workload on the final netlist: the bench's func and aux runs in Verilator, with cells from Liberty."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
             "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]


def run(command, log, **options):
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options)
    if done.returncode:
        sys.exit(f"vcd.py: {command[0]} failed ({done.returncode}); see {log}")


def cell_models(netlist, folder):
    """Verilog models of the netlist's cells, made by Yosys from the typical Liberty of each flavour in use."""
    text = netlist.read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})
    libraries = [PLATFORM / "lib/NLDM" / f"asap7sc7p5t_{name.format(vt=FLAVOURS[vt])}" for vt in flavours for name in LIBRARIES]
    script = folder / "cells.ys"
    plain = []
    for library in libraries:
        if library.suffix == ".gz":
            target = folder / library.name[:-3]
            target.write_bytes(subprocess.run(["gunzip", "-c", str(library)], check=True, capture_output=True).stdout)
            library = target
        plain.append(library)
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in plain)
                      + f"hierarchy -purge_lib\nwrite_verilog -noattr {folder / 'cells.v'}\n")
    run(["yosys", "-q", "-s", str(script)], folder / "cells.log")
    models = (folder / "cells.v").read_text()
    missing = sorted(name for name in used if not re.search(rf"^module \\?{name}\b", models, re.M))
    if missing:
        sys.exit(f"vcd.py: no model from Liberty for {', '.join(missing)}")
    return folder / "cells.v"


def dumping_bench(path, top, folder):
    """A copy of the bench's top file that dumps the design under test into the file that +vcd= names."""
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"vcd.py: {path} holds no module {top}")
    end = text.index("endmodule", start.end())
    dump = ('\n  string vcd_file = "dump.vcd";\n  initial begin\n    void\'($value$plusargs("vcd=%s", vcd_file));\n'
            '    $dumpfile(vcd_file);\n    $dumpvars(0, dut);\n  end\n\n')
    copy = folder / path.name
    copy.write_text(text[:end] + dump + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--work", required=True, help="the flow's build folder")
    parser.add_argument("--netlist", help="default: the flow's 6_final.v")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    work = Path(arguments.work)
    netlist = Path(arguments.netlist or work / "results/asap7/router/base/6_final.v")
    folder = work / "vcd"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    cells = cell_models(netlist, folder)
    files = [Path(name) for name in bench["files"]]
    top_file = next((name for name in files if re.search(rf"^\s*module\s+{bench['top']}\b", name.read_text(), re.M)), None)
    if top_file is None:
        sys.exit(f"vcd.py: no bench file holds module {bench['top']}")
    files = [dumping_bench(name, bench["top"], folder) if name == top_file else name for name in files]
    includes = [f"-I{name}" for name in bench.get("inc") or []]
    given = bench.get("defines") or {}
    pairs = given.items() if isinstance(given, dict) else ((name, None) for name in given)
    defines = [f"+define+{key}" if value is None else f"+define+{key}={value}" for key, value in pairs]
    timescale = [f"--timescale", bench["timescale"]] if bench.get("timescale") else ["--timescale", "1ns/1ps"]
    # Debian's Verilator: 5.046 stops with an internal error (V3Localize) when it traces this bench.
    run([os.environ.get("ROUTER_VERILATOR", "/usr/bin/verilator"), "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
         "-Mdir", str(folder / "obj"), "-j", "4", *timescale, *includes, *defines, str(cells), str(netlist), *arguments.model, *map(str, files)],
        folder / "build.log")

    period = design["clocks"][0]["period_ns"]
    for mode in ("func", "aux"):
        entry = next((entry for entry in bench["plusargs"] if f"+test={mode}" in entry.split()), None)
        if entry is None:
            sys.exit(f"vcd.py: the bench has no run +test={mode}")
        vcd = work / f"{mode}.vcd"
        log = folder / f"{mode}.log"
        run([str(folder / "obj" / f"V{bench['top']}"), *entry.split(), f"+vcd={vcd.resolve()}", f"+period_ns={period}"], log)
        # Verilator's own report follows the bench's last line.
        lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in log.read_text():
            sys.exit(f"vcd.py: the {mode} run on the netlist did not pass; see {log}")
        with open(vcd) as stream:
            header = "".join(iter(lambda: stream.readline(), "$enddefinitions $end\n"))
        traced = header.count("$var")
        if traced < 100:
            sys.exit(f"vcd.py: {vcd} traces only {traced} signals")
        print(f"vcd.py: {vcd} ({vcd.stat().st_size // 1024} KiB, {traced} signals)")


if __name__ == "__main__":
    main()
