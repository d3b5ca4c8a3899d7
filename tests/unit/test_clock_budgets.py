import itertools
import json
from types import SimpleNamespace

import pytest

from conftest import openroad_python
from pdnaugment import driver
from pdnaugment.snapshot import Snapshot
from pdnaugment.timing import Endpoint, Timing

BASE_UM = 1.0
WIDE = 0.5
IDS = itertools.count(1)

REGISTERS = """
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
clocks = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)


registers = {}
for inst in block.getInsts():
    pins = [iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.getNet() is not None]
    if not pins:
        continue
    outputs = sorted(iterm.getNet().getName() for iterm in inst.getITerms()
                     if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None)
    above, todo = set(), list(pins)
    while todo:
        name = todo.pop()
        if name in above or name not in clocks:
            continue
        above.add(name)
        cell = driver(block.findNet(name))
        if cell is not None:
            todo += [iterm.getNet().getName() for iterm in cell.getITerms()
                     if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
                     and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
    registers[inst.getName()] = {"outputs": outputs, "nets": sorted(above)}
print("REGISTERS " + json.dumps({"clocks": sorted(clocks), "registers": registers}))
"""


def clock(name, *sinks):
    return {"id": next(IDS), "name": name, "type": "CLOCK", "dont_touch": False, "protected": False,
            "sinks": [[inst, list(outputs)] for inst, outputs in sinks]}


def timed(mode, corner, nets=None, endpoints=()):
    return Timing(mode, corner, {(end.kind, end.pin): end for end in endpoints}, {}, {}, dict(nets or {}), {}, {})


def path(kind, pin, slack, start):
    return Endpoint(kind, kind.replace("_", " "), pin, slack, start)


def budgets(nets, *timings):
    shot = SimpleNamespace(nets=nets)
    found = driver._clock_budgets(shot, {(one.mode, one.corner): one for one in timings}, BASE_UM)
    return {net["name"]: found.get(net["name"], BASE_UM) for net in nets}


def bought(margin_ns):
    """Coupled length at the specification's rate and cap, none for a margin of no more than a picosecond."""
    return max(0.0, min(20.0, (margin_ns - 0.001) / 0.0006))


# caught: resolution not subtracted, cap dropped, a floor kept beyond the margin, best output taken instead of worst
def test_setup_margin_of_the_launching_sinks():
    nets = [clock("tight", ("r1", ["q1"])),
            clock("middle", ("r2", ["q2"])),
            clock("wide", ("r3", ["q3", "q3b"])),
            clock("outputs", ("r4", ["q4", "q4b"])),
            clock("cells", ("r5", ["q5"]), ("r6", ["q6"]))]
    slacks = {"q1": (0.0012, WIDE), "q2": (0.0070, WIDE), "q3": (WIDE, WIDE), "q3b": (0.0200, WIDE),
              "q4": (WIDE, WIDE), "q4b": (0.0100, WIDE), "q5": (WIDE, WIDE), "q6": (0.0070, WIDE)}
    found = budgets(nets, timed("func", "slow", slacks))
    assert found["tight"] == pytest.approx(0.2 / 0.6)
    assert found["middle"] == pytest.approx(10.0)
    assert found["wide"] == pytest.approx(20.0)
    assert found["outputs"] == pytest.approx(15.0)
    assert found["cells"] == pytest.approx(10.0)
    assert found == pytest.approx({name: bought(margin) for name, margin in
                                   [("tight", 0.0012), ("middle", 0.0070), ("wide", 0.0200), ("outputs", 0.0100),
                                    ("cells", 0.0070)]})


# caught: hold slack at the sinks' outputs taken, setup endpoints at the sinks counted, launch and capture ends swapped
def test_launched_hold_and_captured_setup_do_not_count():
    nets = [clock("launch", ("r1", ["q1"])), clock("capture", ("r2", ["q2"]))]
    slacks = {"q1": (WIDE, -0.0300), "q2": (WIDE, WIDE)}
    ends = [path("hold", "x9/D", -0.0300, "r1/CLK"), path("setup", "r2/D", 0.0002, "x9/CLK")]
    found = budgets(nets, timed("func", "slow", slacks, ends))
    assert found == pytest.approx({"launch": 20.0, "capture": 20.0})


# caught: the same-net startpoint test dropped (inner), captured slack ignored (outer, reset), removal ignored
def test_hold_and_removal_from_cells_off_the_net():
    nets = [clock("inner", ("r1", ["q1"]), ("r2", ["q2"])),
            clock("outer", ("r3", ["q3"])),
            clock("reset", ("r4", ["q4"]))]
    slacks = {name: (WIDE, WIDE) for name in ("q1", "q2", "q3", "q4")}
    ends = [path("hold", "r2/D", 0.0002, "r1/CLK"),
            path("hold", "r3/D", 0.0040, "r9/CLK"),
            path("removal", "r4/RESETN", 0.0031, "sync/CLK")]
    found = budgets(nets, timed("func", "fast", slacks, ends))
    assert found["inner"] == pytest.approx(20.0)
    assert found["outer"] == pytest.approx(bought(0.0040))
    assert found["reset"] == pytest.approx(bought(0.0031))


# caught: a net above a failing check, or with under a picosecond of margin, kept the 1 um floor (the scratchpad's
# hold at the DMA outputs and a bank's read path at 0.01 ps), a failing check between cells of the same net counted
def test_a_failing_check_at_the_sinks_leaves_no_budget():
    nets = [clock("held", ("r1", ["q1"])), clock("launching", ("r2", ["q2"])), clock("inside", ("r3", ["q3"]), ("r4", ["q4"])),
            clock("floor", ("r5", ["q5"]))]
    slacks = {"q1": (WIDE, WIDE), "q2": (-0.0987, WIDE), "q3": (WIDE, WIDE), "q4": (WIDE, WIDE), "q5": (0.0004, WIDE)}
    ends = [path("hold", "r1/D", -0.0330, "x7/CLK"), path("hold", "r4/D", -0.0200, "r3/CLK")]
    found = budgets(nets, timed("func", "slow", slacks, ends))
    assert found == pytest.approx({"held": 0.0, "launching": 0.0, "inside": 20.0, "floor": 0.0})


# caught: database names compared with the timer's pin names as they are
def test_escaped_instances_match_the_timer_pins():
    nets = [clock("bus", ("a\\[0\\]", ["q0"]), ("a\\[1\\]", ["q1"])),
            clock("edge", ("b\\[0\\]", ["p0"]))]
    slacks = {name: (WIDE, WIDE) for name in ("q0", "q1", "p0")}
    ends = [path("hold", "a[1]/D", 0.0, "a[0]/CLK"), path("hold", "b[0]/D", 0.0046, "c[3]/CLK")]
    found = budgets(nets, timed("func", "fast", slacks, ends))
    assert found["bus"] == pytest.approx(20.0)
    assert found["edge"] == pytest.approx(bought(0.0046))


# caught: only the first scenario read, only the last one read
def test_worst_over_modes_and_corners():
    nets = [clock("launch", ("r1", ["q1"])), clock("capture", ("r2", ["q2"])), clock("unset", ("r3", ["q3"]))]
    scenarios = [
        timed("func", "slow", {"q1": (WIDE, WIDE), "q2": (WIDE, WIDE), "q3": (None, None)},
              [path("hold", "r2/D", 0.2, "x/CLK")]),
        timed("func", "fast", {"q1": (0.0070, WIDE), "q2": (WIDE, WIDE), "q3": (0.0130, WIDE)},
              [path("hold", "r2/D", 0.1, "x/CLK")]),
        timed("aux", "slow", {"q1": (0.2000, WIDE), "q2": (WIDE, WIDE), "q3": (WIDE, WIDE)},
              [path("hold", "r2/D", 0.0052, "x/CLK")]),
        timed("aux", "fast", {"q1": (0.3000, WIDE), "q2": (WIDE, WIDE), "q3": (0.4000, WIDE)},
              [path("hold", "r2/D", 0.3, "x/CLK")]),
    ]
    found = budgets(nets, *scenarios)
    assert found["launch"] == pytest.approx(10.0)
    assert found["capture"] == pytest.approx(bought(0.0052))
    assert found["unset"] == pytest.approx(20.0)


# caught: sinks listed only where a net reaches the clock pin directly, sinks listed without their outputs
def test_gcd_clock_sinks_list_every_register(gcd, gcd_snapshot, scratch):
    script = scratch / "registers.py"
    script.write_text(REGISTERS)
    done = openroad_python(script, gcd["odb"])
    lines = [line for line in done.stdout.splitlines() if line.startswith("REGISTERS ")]
    assert done.returncode == 0 and lines, f"exit {done.returncode}\n{done.stdout[-2000:]}{done.stderr[-2000:]}"
    database = json.loads(lines[-1].split(" ", 1)[1])
    registers = database["registers"]
    assert len(registers) >= 30
    assert all(entry["outputs"] for entry in registers.values())

    shot = Snapshot.load(gcd_snapshot)
    nets = {net["name"]: net for net in shot.nets}
    assert sorted(name for name, net in nets.items() if net["type"] == "CLOCK") == database["clocks"]
    sinks = {name: {inst: sorted(outputs) for inst, outputs in nets[name].get("sinks") or []}
             for name in database["clocks"]}
    root = [name for name in database["clocks"] if all(name in entry["nets"] for entry in registers.values())]
    assert root, "no clock net lies above every register"
    for inst, entry in registers.items():
        assert len(entry["nets"]) > 1 or len(database["clocks"]) == 1
        for name in entry["nets"]:
            assert sinks[name].get(inst) == entry["outputs"], f"{name} lists {inst} as {sinks[name].get(inst)}"
