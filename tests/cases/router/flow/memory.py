#!/usr/bin/env python3
"""Memory views for judging: copies of the kit's fakeram Liberty with every power figure zeroed, and each master's
upper-bound current from its pin loads, its extracted output loads and an estimate of its array."""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

NOMINAL_V = 0.70
WIRE_FF_PER_UM = 0.18      # M1 to M3 at the platform's RC, as a bitline or wordline is drawn
CELL_JUNCTION_FF = 0.03    # one access device's drain on a bitline
PERIPHERY = 1.5            # decoders, precharge and sense amplifiers over the bitlines and wordline


def zeroed(text):
    """The Liberty text with internal power tables and leakage at zero; timing is left as it is."""
    def table(match):
        return match[1] + re.sub(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", "0", match[2]) + match[3]

    text, tables = re.subn(r"((?:rise|fall)_power\s*\([^)]*\)\s*\{[^{}]*?values\s*\()([^)]*)(\))", table, text)
    text, leakage = re.subn(r"(?<!default_)(cell_leakage_power\s*:\s*)[-+\d.eE]+", r"\g<1>0", text)
    return text, tables, leakage

def liberty_pins(text):
    """{pin: (direction, capacitance in fF, width)} of a fakeram Liberty, whose capacitance unit is the picofarad."""
    widths = {name: int(width) for name, width in re.findall(r"type\s*\((\w+)\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    pins = {}
    for kind, name, body in re.findall(r"\b(pin|bus)\s*\((\w+)\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\n\s*cell_leakage_power)", text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)[1]
        capacitance = re.search(r"(?<!max_)capacitance\s*:\s*([\d.]+)", body)
        width = widths[re.search(r"bus_type\s*:\s*(\w+)", body)[1]] if kind == "bus" else 1
        pins[name] = (direction, 1000 * float(capacitance[1]) if capacitance else 0.0, width)
    return pins


def output_loads(spef, netlist, master):
    """The largest total extracted capacitance in fF over the output nets of any one instance of the master."""
    instances = set(re.findall(rf"^\s*{master}\s+(\S+)\s*\(", Path(netlist).read_text(), re.M))
    text = Path(spef).read_text()
    units = {"PF": 1000.0, "FF": 1.0}[re.search(r"\*C_UNIT\s+[\d.]+\s+(\w+)", text)[1].upper()]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text, re.M))
    loads = collections.defaultdict(float)
    for net in re.split(r"\n\*D_NET\s+", text)[1:]:
        total = float(net.split(None, 2)[1]) * units
        for pin in re.findall(r"^\*I\s+(\S+)\s+O\b", net, re.M):
            instance, _, port = pin.rpartition(":")
            instance = names.get(instance.lstrip("*"), instance).replace("\\", "")
            if instance in {name.replace("\\", "") for name in instances} and port.startswith("rd_out"):
                loads[instance] += total
    if not loads:
        sys.exit(f"memory.py: no output net of {master} in {spef}")
    return max(loads.values())


def upper_current(master, spef, netlist, period_ps):
    """(upper_ma, figures) with every pin rising once per access and an access in every cycle."""
    text = (PLATFORM / "lib/NLDM" / f"{master}.lib").read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (PLATFORM / "lef" / f"{master}.lef").read_text())
    width_um, height_um = float(size[1]), float(size[2])
    rows, columns = map(int, re.fullmatch(r"fakeram7_(\d+)x(\d+)", master).groups())
    inputs = sum(capacitance * width for direction, capacitance, width in liberty_pins(text).values() if direction == "input")
    outputs = output_loads(spef, netlist, master)
    bitline = height_um * WIRE_FF_PER_UM + rows * CELL_JUNCTION_FF
    wordline = width_um * WIRE_FF_PER_UM + 2 * columns * CELL_JUNCTION_FF
    internal = PERIPHERY * (columns * bitline + wordline)
    frequency_ghz = 1000.0 / period_ps
    milliamps = (inputs + outputs + internal) * NOMINAL_V * frequency_ghz / 1000.0
    return milliamps, {"inputs_ff": inputs, "outputs_ff": outputs, "bitline_ff": bitline, "wordline_ff": wordline,
                       "internal_ff": internal, "frequency_ghz": frequency_ghz}


PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the zeroed copies, or the current file with --spef")
    parser.add_argument("--spef", help="extraction of the routed block: write the memory-current file instead")
    parser.add_argument("--netlist", help="the routed netlist, with --spef")
    parser.add_argument("--period-ps", type=float, help="the fastest clock that any memory runs on, with --spef")
    parser.add_argument("masters", nargs="*")
    arguments = parser.parse_args()
    if arguments.spef:
        lines = ["master,zero_ma,upper_ma"]
        for master in arguments.masters:
            milliamps, figures = upper_current(master, arguments.spef, arguments.netlist, arguments.period_ps)
            lines.append(f"{master},0,{milliamps:.3f}")
            print(f"memory.py: {master}: " + ", ".join(f"{key} {value:.4g}" for key, value in figures.items()) + f", upper {milliamps:.3f} mA")
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        return
    platform = PLATFORM / "lib/NLDM"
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
