import csv
import re
import shutil
import subprocess

import numpy as np
import pytest

from conftest import BUILD, two_cores
from pdnaugment import network, solver

NOMINAL_V = 0.70
NETS = ("VDD", "VSS")
TOLERANCE_V = 3e-6
# The kit's LEF states no resistance, so sign-off's grid solver takes these (ohms a square or a cut).
KIT_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
            "M8": 0.401, "M9": 0.401, "Pad": 0.401, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}

# Sign-off's static drop run on one net. The solver feeds a net over all of its pins, so the block pins become
# plain wires and the pin shapes of the highest pin layer become the only pins.
SOLVE = r"""
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# kit resistances
dict for {name ohms} $ohms {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} { $layer setResistance $ohms }
}

# supply voltages
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $nominal }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# instance powers
set stream [open $powers]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
}
close $stream

# feed over the top pin layer
set top 0
foreach port [$net getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {
    set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
} } }
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[$layer getRoutingLevel] == $top} {
            lappend sources [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::dbBPin_destroy $pin
} }
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources { odb::dbBox_create $pin {*}$source }
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $voltages
puts "sources [llength $sources]"
"""


def tcl_word(value):
    return "{" + str(value) + "}"


def bare(name):
    """An instance name without the escapes of its bus indices, as the solver's voltage file gives it."""
    return name.replace("\\", "")


def grid_solver(odb, net, powers, folder):
    """{instance: volts} of one net from the sign-off grid solver, and its log."""
    voltages = folder / f"{net}.voltage.csv"
    voltages.unlink(missing_ok=True)
    ohms = " ".join(f"{name} {value!r}" for name, value in KIT_OHMS.items())
    settings = {"odb": odb, "net_name": net, "nominal": repr(NOMINAL_V), "powers": powers, "voltages": voltages,
                "ohms": ohms}
    script = folder / f"{net}.tcl"
    script.write_text("".join(f"set {key} {tcl_word(value)}\n" for key, value in settings.items()) + SOLVE)
    command = [*two_cores(), "openroad", "-no_init", "-no_splash", "-exit", str(script)]
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=folder)
    except subprocess.TimeoutExpired:
        pytest.fail(f"the grid solver on {net} ran past 120 s")
    log = completed.stdout + completed.stderr
    (folder / f"{net}.log").write_text(log)
    if completed.returncode != 0 or not voltages.is_file():
        pytest.fail(f"the grid solver on {net} failed (exit {completed.returncode}):\n{log[-2000:]}")
    with open(voltages, newline="") as stream:
        rows = list(csv.DictReader(stream))
    return {bare(row["Instance"]): float(row["Voltage"]) for row in rows}, log


@pytest.fixture(scope="module")
def powers(gcd_snapshot):
    """(instance names, watts) of the gcd block: known powers, a fifth of the cells idle, and their file."""
    folder = BUILD / "unit" / "test_grid_solver"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    _, arrays = network.load_snapshot(gcd_snapshot)
    names = [str(name) for name in arrays["inst_name"]]
    random = np.random.default_rng(20261221)
    watts = random.uniform(0.5e-6, 8e-6, len(names)) * (random.random(len(names)) >= 0.2)
    path = folder / "powers.csv"
    path.write_text("".join(f"{name},{float(value)!r}\n" for name, value in zip(names, watts)))
    return names, watts, path


@pytest.fixture(scope="module")
def judged(gcd, powers):
    """{net: ({instance: drop in volts}, log)} from the sign-off grid solver."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    found = {}
    for net in NETS:
        volts, log = grid_solver(gcd["odb"], net, powers[2], powers[2].parent)
        found[net] = {name: NOMINAL_V - value if net == "VDD" else value for name, value in volts.items()}, log
    return found


# the tool's side runs inside the tests, so that an exception of the tool fails them
MINE = {}


def network_drops(gcd_snapshot, powers):
    """{net: {instance: drop in volts}} from the tool's networks of the snapshot."""
    if not MINE:
        info, arrays = network.load_snapshot(gcd_snapshot)
        names, watts, _ = powers
        networks = network.build_supplies(info, arrays, *NETS)
        solution = solver.solve(networks, (watts / NOMINAL_V)[:, None], ["known"], np.ones(len(names), bool),
                                ~np.asarray(arrays["inst_macro"], bool))
        for net in NETS:
            drops = solution.net_drop[net][:, 0]
            MINE[net] = {bare(name): float(drop) for name, drop in zip(names, drops) if not np.isnan(drop)}
    return MINE


@pytest.mark.parametrize("net", NETS)
def test_feed_lies_on_nodes_of_the_grid(judged, net):
    _, log = judged[net]
    # PSM-0071 to 0073: no node under the feed, so the solver made up its own
    assert not re.search(r"PSM-007[123]\]", log), log[-2000:]
    assert re.search(r"^sources [1-9]", log, re.M), log[-2000:]


@pytest.mark.parametrize("net", NETS)
def test_same_instances_on_the_net(judged, gcd_snapshot, powers, net):
    mine = network_drops(gcd_snapshot, powers)[net]
    assert judged[net][0] and set(judged[net][0]) == set(mine), sorted(set(judged[net][0]) ^ set(mine))[:10]


@pytest.mark.parametrize("net", NETS)
def test_worst_drop_matches_the_grid_solver(judged, gcd_snapshot, powers, net):
    mine = network_drops(gcd_snapshot, powers)[net]
    worst = max(judged[net][0].values())
    assert worst > 1e-3, "the powers give too small a drop to compare"
    assert max(mine.values()) == pytest.approx(worst, abs=TOLERANCE_V)


@pytest.mark.parametrize("net", NETS)
def test_every_instance_matches_the_grid_solver(judged, gcd_snapshot, powers, net):
    mine = network_drops(gcd_snapshot, powers)[net]
    drops = judged[net][0]
    errors = {name: mine[name] - drop for name, drop in drops.items() if name in mine}
    assert errors and len(errors) == len(drops)
    worst = max(errors, key=lambda name: abs(errors[name]))
    off = sum(abs(error) > TOLERANCE_V for error in errors.values())
    assert abs(errors[worst]) <= TOLERANCE_V, (
        f"{off} of {len(errors)} instances differ by more than {TOLERANCE_V * 1e6:g} uV; worst {worst}: "
        f"{mine[worst] * 1e3:.4f} mV against {drops[worst] * 1e3:.4f} mV")
