"""Asynchronous reset cones of the registers that a reset leaves running."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACRO_LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
YOSYS_SECONDS = 120
SLOW_SECONDS = 20

# Synchroniser first stages, the only registers that may sample a net that a reset changes at once. Per design and
# per module: the register's name inside the module and its first-stage bits (None for every bit). Every
# exemption taken is listed in the result.
ROUTER_STAGES = {
    "router_reset_sync": {"stages": [0]},
    "router_async_fifo": {"read_gray_meta": None, "write_gray_meta": None},
}
SCRATCHPAD_STAGES = {
    "scratchpad_reset_sync": {"stages": [0]},
}
SYNCHRONISER_STAGES = {
    "router": ROUTER_STAGES,
    "router_ci": ROUTER_STAGES,
    "router_rev": ROUTER_STAGES,
    "router_rev_ci": ROUTER_STAGES,
    "scratchpad": SCRATCHPAD_STAGES,
    "planted": {"planted_reset_sync": {"stages": [0]}},
    "planted_mended": {"planted_reset_sync": {"stages": [0]}},
}

# combinational cells, by how their output bits depend on their input bits
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
CARRY = {"$add", "$sub", "$neg"}
WHOLE = {
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$lut", "$sop", "$alu", "$lcu",
    "$macc", "$macc_v2", "$fa", "$tribuf",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
    "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_",
}
SINKS = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo", "$meminit", "$meminit_v2"}
SOURCES = {"$anyconst", "$anyseq", "$allconst", "$allseq", "$initstate"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

# flip-flops: the pins sampled at the clock edge, and those that act at once
FLOPS = {
    "$dff": (["CLK", "D"], []),
    "$dffe": (["CLK", "D", "EN"], []),
    "$adff": (["CLK", "D"], ["ARST"]),
    "$adffe": (["CLK", "D", "EN"], ["ARST"]),
    "$sdff": (["CLK", "D", "SRST"], []),
    "$sdffe": (["CLK", "D", "EN", "SRST"], []),
    "$sdffce": (["CLK", "D", "EN", "SRST"], []),
    "$dffsr": (["CLK", "D"], ["SET", "CLR"]),
    "$dffsre": (["CLK", "D", "EN"], ["SET", "CLR"]),
    "$aldff": (["CLK", "D"], ["ALOAD"]),
    "$aldffe": (["CLK", "D", "EN"], ["ALOAD"]),
}


class CheckError(Exception):
    """The check could not run on its input."""


@dataclass
class Register:
    name: str
    kind: str
    module: str
    pins: dict
    sampled: list
    immediate: list
    outputs: list


@dataclass
class Violation:
    design: str
    reset: str
    register: str
    pin: str
    bits: int
    path: list

    def line(self):
        plural = "s" if self.bits != 1 else ""
        return (f"{self.design}: {self.reset} -> {self.register} pin {self.pin} ({self.bits} bit{plural}): "
                f"{' -> '.join(self.path)}")


@dataclass
class Result:
    design: str
    top: str
    resets: list
    seconds: float
    violations: list = field(default_factory=list)
    exemptions: list = field(default_factory=list)
    notes: list = field(default_factory=list)

    def summary(self):
        """One line per reset, pin and register name with its indices folded."""
        groups = {}
        for violation in self.violations:
            key = (violation.reset, re.sub(r"\[\d+\]", "[*]", violation.register), violation.pin)
            groups[key] = groups.get(key, 0) + 1
        return [f"{reset} -> {register} pin {pin}" + (f" ({count} registers)" if count > 1 else "")
                for (reset, register, pin), count in sorted(groups.items())]

    def report(self):
        count = len(self.violations)
        lines = [f"{self.design} ({self.top}): resets {', '.join(self.resets)}, yosys {self.seconds:.1f} s, "
                 f"{count} violation{'s' if count != 1 else ''}"]
        if self.seconds > SLOW_SECONDS:
            lines.append(f"  yosys took more than {SLOW_SECONDS} s")
        lines += [f"  note: {note}" for note in self.notes]
        lines += [f"  exempt: {exemption}" for exemption in self.exemptions]
        lines += [f"  summary: {line}" for line in self.summary()]
        lines += [f"  {violation.line()}" for violation in self.violations]
        return "\n".join(lines)


# design file

def read_design(path):
    path = Path(path)
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read design file {path}: {error}")
    for key in ("top", "files"):
        if not design.get(key):
            raise CheckError(f"design file {path} has no {key}")
    resets = []
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry is None:
            continue
        if not isinstance(entry, dict) or not entry.get("port"):
            raise CheckError(f"design file {path} has a reset entry without a port: {entry!r}")
        resets.append(entry["port"])
    if not resets:
        raise CheckError(f"design file {path} names no reset")
    return design, resets


def module_spans(files):
    """{source as the design file gives it: [(first line, last line, module)]}."""
    spans = {}
    for name, path in files.items():
        found, start, module = [], None, None
        for number, text in enumerate(path.read_text().splitlines(), 1):
            opened = re.match(r"\s*module\s+(\w+)", text)
            if opened:
                start, module = number, opened.group(1)
            elif re.match(r"\s*endmodule\b", text) and module:
                found.append((start, number, module))
                module = None
        spans[name] = found
    return spans


# netlist

def elaborate(design, root, work):
    """Run yosys on the design's sources; returns the JSON netlist and yosys's run time."""
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = [root / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {', '.join(missing)}")

    # The macros come from the kit's Liberty as black boxes, never from the bench's models.
    script = []
    for macro in design.get("macros") or []:
        liberty = MACRO_LIBERTY / f"{macro}.lib"
        if not liberty.is_file():
            raise CheckError(f"no Liberty for macro {macro} at {liberty}")
        script.append(f"read_liberty -lib {liberty}")
    options = [f"-I {root / folder}" for folder in design.get("inc") or []]
    options += [f"-D {define}" for define in design.get("defines") or []]
    script.append(f"read_slang --top {design['top']} {' '.join(options)} {' '.join(str(path) for path in files)}")
    netlist = work / "netlist.json"
    # opt_clean drops the registers that elaboration makes of always_ff locals that nothing reads, and it must
    # come first for opt_dff to give the flops their enable pins
    script += ["proc", "flatten", "opt_clean", "opt_dff", "opt_clean", f"write_json {netlist}"]
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")

    started = time.monotonic()
    try:
        completed = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(work / "elaborate.ys")],
                                   capture_output=True, text=True, timeout=YOSYS_SECONDS, cwd=root)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys ran past {YOSYS_SECONDS} s on {design['top']}")
    seconds = time.monotonic() - started
    if completed.returncode != 0 or not netlist.is_file():
        raise CheckError(f"yosys failed on {design['top']} (exit {completed.returncode}):\n"
                         f"{completed.stdout[-3000:]}{completed.stderr[-3000:]}")
    return json.loads(netlist.read_text()), seconds


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


def extended(bits, index, signed):
    """The input bits that feed result bit index under zero or sign extension."""
    if index < len(bits):
        return [bits[index]]
    return [bits[-1]] if signed and bits else []


def outputs_of(cell):
    return [bit for pin, direction in cell.get("port_directions", {}).items() if direction == "output"
            for bit in cell["connections"][pin]]


class Netlist:
    """The flattened top module as a graph of bits: combinational edges, and registers with their pins."""

    def __init__(self, data, top, macros, spans):
        modules = data.get("modules", {})
        if top not in modules:
            raise CheckError(f"the netlist has no module {top}")
        self.boxes = {name for name, module in modules.items()
                      if name != top and number(module.get("attributes", {}).get("blackbox", 0))}
        others = set(modules) - self.boxes - {top}
        if others:
            raise CheckError(f"modules left after flatten: {', '.join(sorted(others))}")
        unknown = self.boxes - set(macros)
        if unknown:
            raise CheckError(f"black boxes that the design file does not list as macros: {', '.join(sorted(unknown))}")
        module = modules[top]
        self.spans = spans
        self.ports = module["ports"]
        self.public = {name for name, net in module["netnames"].items() if not net.get("hide_name")}
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index, len(net["bits"])))

        # Netnames carry no source, so we learn where each module's instances sit in the hierarchy from the flops
        # that yosys-slang names after their signals, and name a bit from the scope of the module that drives it.
        self.scopes = {}
        for name, cell in module["cells"].items():
            signal = self.driven_signal(name)
            if signal:
                scope = signal.rsplit(".", 1)[0] if "." in signal else ""
                self.scopes.setdefault(self.module_of(cell), set()).add(scope)
        self.driver_module = {bit: self.module_of(cell) for cell in module["cells"].values()
                              for bit in outputs_of(cell) if isinstance(bit, int)}
        self.edges = {}
        self.hubs = 0
        self.registers = []
        for name, cell in sorted(module["cells"].items()):
            self.add_cell(name, cell)

    def label(self, bit):
        """A bit's name, preferring one in the scope of the module that drives it."""
        if not isinstance(bit, int):
            return f"constant {bit}"
        names = self.names.get(bit)
        if not names:
            return None
        scopes = self.scopes.get(self.driver_module.get(bit), set())

        def rank(item):
            scope = item[0].rsplit(".", 1)[0] if "." in item[0] else ""
            return scope not in scopes, item[0].count("."), len(item[0]), item[0]

        name, index, width = min(names, key=rank)
        return name if width == 1 else f"{name}[{index}]"

    def driven_signal(self, name):
        # yosys-slang names each flop after the signal that its process drives
        if not name.startswith("$driver$"):
            return None
        signal = re.sub(r"(\[[\d:]+\])+$", "", name[len("$driver$"):])
        return signal if signal in self.public else None

    def connect(self, source, target):
        if isinstance(source, int) and isinstance(target, int):
            self.edges.setdefault(source, []).append((target, None))

    def whole(self, inputs, outputs):
        """Every output depends on every input, through one hub node."""
        self.hubs += 1
        hub = ("hub", self.hubs)
        for bit in inputs:
            if isinstance(bit, int):
                self.edges.setdefault(bit, []).append((hub, None))
        self.edges[hub] = [(bit, None) for bit in outputs if isinstance(bit, int)]

    def module_of(self, cell):
        """The module whose source lines hold the cell."""
        for part in cell.get("attributes", {}).get("src", "").split("|"):
            matched = re.match(r"(.+?):(\d+)\.", part)
            if not matched:
                continue
            line = int(matched.group(2))
            for start, end, module in self.spans.get(matched.group(1), []):
                if start <= line <= end:
                    return module
        return None

    def flop_name(self, name, cell):
        labels = [self.label(bit) for bit in cell["connections"]["Q"]]
        return self.driven_signal(name) or next((re.sub(r"\[\d+\]$", "", label) for label in labels if label), name)

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})

        def signed(pin):
            return bool(number(parameters.get(f"{pin}_SIGNED", "0")))

        if kind in BITWISE:
            for index, bit in enumerate(pins["Y"]):
                for pin in ("A", "B"):
                    for source in extended(pins.get(pin, []), index, signed(pin)):
                        self.connect(source, bit)
        elif kind in CARRY:
            for index, bit in enumerate(pins["Y"]):
                for pin in ("A", "B"):
                    for low in range(index + 1):
                        for source in extended(pins.get(pin, []), low, signed(pin)):
                            self.connect(source, bit)
        elif kind in ("$mux", "$bwmux", "$_MUX_"):
            for index, bit in enumerate(pins["Y"]):
                self.connect(pins["A"][index], bit)
                self.connect(pins["B"][index], bit)
                self.connect(pins["S"][index] if kind == "$bwmux" else pins["S"][0], bit)
        elif kind == "$pmux":
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                self.connect(pins["A"][index], bit)
                for source in pins["B"][index::width]:
                    self.connect(source, bit)
            self.whole(pins["S"], pins["Y"])
        elif kind == "$bmux":
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                for source in pins["A"][index::width]:
                    self.connect(source, bit)
            self.whole(pins["S"], pins["Y"])
        elif kind == "$demux":
            width = len(pins["A"])
            for index, bit in enumerate(pins["Y"]):
                self.connect(pins["A"][index % width], bit)
            self.whole(pins["S"], pins["Y"])
        elif kind in WHOLE:
            inputs = [bit for pin, direction in cell["port_directions"].items() if direction != "output"
                      for bit in pins[pin]]
            self.whole(inputs, outputs_of(cell))
        elif kind in SINKS or kind in SOURCES:
            pass
        elif kind in LATCHES or kind.startswith("$_DLATCH") or kind.startswith("$_SR_"):
            labels = [self.label(bit) for bit in outputs_of(cell)]
            raise CheckError(f"{kind} {next((label for label in labels if label), name)}: the check takes no latch")
        elif kind == "$ff":
            raise CheckError(f"$ff {self.flop_name(name, cell)}: the check takes no flop without a clock")
        elif kind in FLOPS:
            sampled, immediate = FLOPS[kind]
            if kind.startswith("$aldff") and any(isinstance(bit, int) for bit in pins["AD"]):
                raise CheckError(f"{kind} {self.flop_name(name, cell)} loads a variable value at once")
            self.registers.append(Register(self.flop_name(name, cell), kind, self.module_of(cell), pins, sampled,
                                           immediate, pins["Q"]))
        elif kind in ("$memwr", "$memwr_v2"):
            memory = str(parameters.get("MEMID", name)).lstrip("\\")
            if not number(parameters.get("CLK_ENABLE", "1")):
                raise CheckError(f"{kind} of {memory}: the check takes no unclocked memory write")
            self.registers.append(Register(f"{memory} (write port)", kind, self.module_of(cell), pins,
                                           ["CLK", "EN", "ADDR", "DATA"], [], []))
        elif kind in ("$memrd", "$memrd_v2"):
            memory = str(parameters.get("MEMID", name)).lstrip("\\")
            if number(parameters.get("CLK_ENABLE", "0")):
                sampled = [pin for pin in ("CLK", "EN", "ADDR", "SRST") if pin in pins]
                immediate = ["ARST"] if "ARST" in pins else []
                self.registers.append(Register(f"{memory} (read port)", kind, self.module_of(cell), pins, sampled,
                                               immediate, pins["DATA"]))
            else:
                # the contents are state, so only the address and enable pass at once
                self.whole([bit for pin in ("ADDR", "EN") for bit in pins.get(pin, [])], pins["DATA"])
        elif kind in self.boxes:
            directions = cell.get("port_directions", {})
            if directions.get("clk") != "input":
                raise CheckError(f"macro {name} ({kind}) has no clk input, so it cannot be taken as a register")
            sampled = sorted(pin for pin, direction in directions.items() if direction == "input")
            self.registers.append(Register(f"{name} ({kind})", kind, None, pins, sampled, [], outputs_of(cell)))
        else:
            raise CheckError(f"cell {name} of unknown type {kind}")

    def is_first_stage(self, register, table, index):
        """True when output bit index of the register is a first stage listed for its module."""
        stages = table.get(register.module or "", {})
        bit = register.outputs[index] if index < len(register.outputs) else None
        if not stages or not isinstance(bit, int):
            return False
        for name, position, _ in self.names.get(bit, []):
            local = name.rsplit(".", 1)[-1]
            if local in stages and (stages[local] is None or position in stages[local]):
                return True
        return False


# reset cones

def reset_cone(netlist, port):
    """A(port): each bit that changes at once when the port asserts, with the bit it came from."""
    if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
        raise CheckError(f"reset {port} is not an input of the top module")

    # registers that a bit clears or sets at once
    immediate = {}
    for register in netlist.registers:
        for pin in register.immediate:
            for index, bit in enumerate(register.pins.get(pin, [])):
                if not isinstance(bit, int):
                    continue
                # SET and CLR act bit by bit, the other immediate pins on the whole register
                targets = [register.outputs[index]] if pin in ("SET", "CLR") else register.outputs
                immediate.setdefault(bit, []).extend((target, f"{pin} of {register.name}")
                                                     for target in targets if isinstance(target, int))

    came_from = {}
    queue = deque()
    for bit in netlist.ports[port]["bits"]:
        if isinstance(bit, int):
            came_from[bit] = None
            queue.append(bit)
    while queue:
        bit = queue.popleft()
        for target, how in netlist.edges.get(bit, []) + immediate.get(bit, []):
            if target not in came_from:
                came_from[target] = (bit, how)
                queue.append(target)
    return came_from


def path_to(netlist, cone, bit):
    """The named nets from the reset to bit."""
    steps = []
    while True:
        if not isinstance(bit, tuple):
            label = netlist.label(bit)
            if label and (not steps or steps[-1] != label):
                steps.append(label)
        previous = cone[bit]
        if previous is None:
            break
        bit, how = previous
        if how:
            steps.append(f"[{how}]")
    return list(reversed(steps))


def left_running(register, cone):
    return not any(isinstance(bit, int) and bit in cone for pin in register.immediate for bit in register.pins[pin])


def check_netlist(netlist, design_name, resets, table):
    violations, exemptions = [], []
    for reset in resets:
        cone = reset_cone(netlist, reset)
        for register in netlist.registers:
            if not left_running(register, cone):
                continue
            for pin in register.sampled:
                hits = []
                for index, bit in enumerate(register.pins.get(pin, [])):
                    if not (isinstance(bit, int) and bit in cone):
                        continue
                    # a flop's D bit feeds its own output bit alone
                    if register.kind in FLOPS and pin == "D" and netlist.is_first_stage(register, table, index):
                        exemptions.append(f"{reset}: {netlist.label(register.outputs[index])} samples "
                                          f"{path_to(netlist, cone, bit)[-1]}, a first stage of {register.module}")
                        continue
                    hits.append(bit)
                if hits:
                    violations.append(Violation(design_name, reset, register.name, pin, len(hits),
                                                path_to(netlist, cone, hits[0])))
    return violations, exemptions


def clock_notes(netlist, resets):
    """What drives each clock net of the registers, and whether a reset reaches it."""
    backward = {}
    for source, targets in netlist.edges.items():
        for target, _ in targets:
            backward.setdefault(target, []).append(source)
    register_outputs = {bit: register.name for register in netlist.registers for bit in register.outputs
                        if isinstance(bit, int)}
    inputs = {bit: name for name, port in netlist.ports.items() for bit in port["bits"] if isinstance(bit, int)}
    cones = {reset: reset_cone(netlist, reset) for reset in resets}

    clocks = {}
    for register in netlist.registers:
        for bit in register.pins.get("CLK") or register.pins.get("clk") or []:
            clocks[bit] = clocks.get(bit, 0) + 1
    notes = []
    for bit, count in sorted(clocks.items(), key=lambda item: -item[1]):
        sources, seen, queue = set(), {bit}, deque([bit])
        while queue:
            node = queue.popleft()
            if node in register_outputs:
                sources.add(f"register {register_outputs[node]}")
                continue
            if node in inputs:
                sources.add(f"port {inputs[node]}")
                continue
            for previous in backward.get(node, []):
                if previous not in seen:
                    seen.add(previous)
                    queue.append(previous)
        reached = [reset for reset, cone in cones.items() if bit in cone]
        notes.append(f"clock {netlist.label(bit)} on {count} register{'s' if count != 1 else ''}, from "
                     f"{', '.join(sorted(sources)) or 'nothing'}; "
                     + (f"reached at once by {', '.join(reached)}" if reached else "no reset reaches it at once"))
    return notes


def check(design_path, root=ROOT, work=None):
    """Check one design file's sources under root; returns a Result."""
    design_path = Path(design_path)
    root = Path(root).resolve()
    design, resets = read_design(design_path)
    name = design_path.stem
    if name not in SYNCHRONISER_STAGES:
        raise CheckError(f"design {name} has no entry in the synchroniser table")
    work = Path(work) if work else ROOT / "build" / "reset_cones" / name
    data, seconds = elaborate(design, root, work)
    # yosys gives each cell's source as it was named, relative to the root
    spans = module_spans({file: root / file for file in design["files"]})
    netlist = Netlist(data, design["top"], design.get("macros") or [], spans)
    violations, exemptions = check_netlist(netlist, name, resets, SYNCHRONISER_STAGES[name])
    return Result(name, design["top"], resets, seconds, violations, exemptions, clock_notes(netlist, resets))


def main():
    parser = argparse.ArgumentParser(description="asynchronous reset cones of the registers a reset leaves running")
    parser.add_argument("designs", nargs="+", help="design files")
    parser.add_argument("--root", default=str(ROOT), help="folder that holds the design files' sources")
    parser.add_argument("--work", default=str(ROOT / "build" / "reset_cones"), help="folder for yosys's files")
    arguments = parser.parse_args()
    failed = False
    for design in arguments.designs:
        try:
            result = check(design, arguments.root, Path(arguments.work) / Path(design).stem)
        except CheckError as error:
            print(f"{Path(design).stem}: the check cannot run: {error}")
            failed = True
            continue
        print(result.report())
        failed |= bool(result.violations)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
