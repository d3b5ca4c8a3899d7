import json
import re
import shutil
import subprocess
import tomllib
from pathlib import Path

import pytest

from conftest import ROOT

FLOW = ROOT / "tests" / "cases" / "router" / "flow"
LIMITS = sorted((ROOT / "signoff").glob("router*.limits.toml"))
# both configurations take func.sdc, and sign-off runs each one's workload at its design file's periods
DESIGNS = [ROOT / "designs" / "router.json", ROOT / "designs" / "router_ci.json"]
MODES = {"func": FLOW / "func.sdc", "aux": FLOW / "aux.sdc"}
# the router clock comes from the mux, whose select (clk_sel) picks clk_aux when it is 1
ROUTER_CLOCK = {"func": ("clk_noc", "0"), "aux": ("clk_aux", "1")}


def record(sdc):
    """Every command of a mode's constraints, as the word lists that sdc_record.tcl prints."""
    if shutil.which("tclsh") is None:
        pytest.fail("tclsh is not on PATH")
    if not sdc.is_file():
        pytest.fail(f"no constraints file {sdc}")
    completed = subprocess.run(["tclsh", str(Path(__file__).with_name("sdc_record.tcl")), str(sdc)],
                               capture_output=True, text=True, timeout=60)
    assert completed.returncode == 0, f"{sdc.name} does not source:\n{completed.stderr[-2000:]}"
    return [line.split("\t") for line in completed.stdout.splitlines() if line.strip()]


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def clock_limit(limits, name):
    """The first [[timing.clock]] entry that matches a clock, as the limits file orders them."""
    for entry in limits["timing"]["clock"]:
        if entry["name"] in (name, "*"):
            return entry
    pytest.fail(f"no clock entry of the limits matches {name}")


@pytest.fixture(scope="module", params=sorted(MODES))
def mode(request):
    return request.param, record(MODES[request.param])


@pytest.fixture(scope="module", params=[path.name for path in LIMITS] or ["none"])
def limits(request):
    if not LIMITS:
        pytest.fail("no signoff/router*.limits.toml")
    return tomllib.loads((ROOT / "signoff" / request.param).read_text())


@pytest.fixture(scope="module", params=[path.name for path in DESIGNS])
def design(request):
    path = ROOT / "designs" / request.param
    if not path.is_file():
        pytest.fail(f"no design file {path.relative_to(ROOT)}")
    return json.loads(path.read_text())


def periods(commands):
    return {option(words, "-name"): float(option(words, "-period")) for words in commands if words[0] == "create_clock"}


def port_periods(commands):
    """The period of each clock created on a port, by port name."""
    found = {}
    for words in commands:
        if words[0] == "create_clock":
            source = words[-1].split()
            assert source[0] == "get_ports" and len(source) == 2, words
            found[source[1]] = float(option(words, "-period"))
    return found


def delay_clocks(commands):
    """Periods of the clocks that port delays count from, the router clock taking its master's."""
    clocks = periods(commands)
    for words in commands:
        if words[0] == "create_generated_clock":
            clocks[option(words, "-name")] = clocks[option(words, "-master_clock")]
    return clocks


def test_clock_periods_are_the_design_files(mode, design):
    _, commands = mode
    stated = {clock["port"]: 1000 * clock["period_ns"] for clock in design["clocks"]}
    assert port_periods(commands) == pytest.approx(stated, abs=1e-6), f"{design['top']}: SDC in ps, design file in ns"


def test_clock_periods_are_within_the_limits(mode, limits):
    _, commands = mode
    found = periods(commands)
    assert {"clk_noc", "clk_aux", "clk_host"} <= set(found)
    for name, period in found.items():
        assert period <= 1000 * clock_limit(limits, name)["period_ns"], name


def test_uncertainty_is_no_less_than_the_limits(mode, limits):
    _, commands = mode
    hold, setup = (1000 * value for value in clock_limit(limits, "*")["uncertainty_ns"])
    given = {side: float(words[2]) for words in commands if words[0] == "set_clock_uncertainty"
             for side in ("-setup", "-hold") if words[1] == side}
    assert given.get("-setup", 0) >= setup and given.get("-hold", 0) >= hold, given


def test_derates_are_five_percent_and_ten_on_memories(mode):
    _, commands = mode
    whole = [words for words in commands if words[0] == "set_timing_derate" and len(words) == 3]
    early = [float(words[2]) for words in whole if words[1] == "-early"]
    late = [float(words[2]) for words in whole if words[1] == "-late"]
    assert early and max(early) <= 0.95 and late and min(late) >= 1.05, whole
    # the memories have one Liberty view for every corner, so they take 10%
    memory = [words for words in commands if words[0] == "set_timing_derate" and "fakeram7" in words[-1]]
    early = [float(option(words, "-early")) for words in memory if "-early" in words]
    late = [float(option(words, "-late")) for words in memory if "-late" in words]
    assert early and max(early) <= 0.90 and late and min(late) >= 1.10, memory


def test_port_budgets_are_the_limits(mode, limits):
    _, commands = mode
    port = next(entry for entry in limits["timing"]["port"] if entry["name"] == "*")
    clocks = delay_clocks(commands)
    delays = [words for words in commands if words[0] in ("set_input_delay", "set_output_delay")]
    given = {(words[0], option(words, "-clock"), side) for words in delays for side in ("-max", "-min") if side in words}
    # mesh ports on the router clock, host ports on clk_host, each with both bounds
    wanted = {(command, clock, side) for command in ("set_input_delay", "set_output_delay")
              for clock in ("clk_router", "clk_host") for side in ("-max", "-min")}
    assert given == wanted, sorted(given ^ wanted)
    for words in delays:
        share = port["input_pct"] if words[0] == "set_input_delay" else port["output_pct"]
        period = clocks[option(words, "-clock")]
        if "-max" in words:
            assert float(option(words, "-max")) == pytest.approx(share[1] / 100 * period, abs=1e-6), words
        if "-min" in words:
            assert float(option(words, "-min")) == pytest.approx(share[0] / 100 * period, abs=1e-6), words


def test_drivers_and_loads_meet_the_limits(mode, limits):
    _, commands = mode
    port = next(entry for entry in limits["timing"]["port"] if entry["name"] == "*")
    drivers = [option(words, "-lib_cell") for words in commands if words[0] == "set_driving_cell"]
    strength = int(re.search(r"x(\d+)", port["driver"]).group(1))
    assert drivers and all(int(re.search(r"x(\d+)", cell).group(1)) <= strength for cell in drivers), drivers
    loads = [float(words[1]) for words in commands if words[0] == "set_load"]
    assert loads and min(loads) >= port["load_ff"], loads


def test_max_delays_are_within_the_limit(mode, limits):
    _, commands = mode
    bounds = [float(option(words, "-ignore_clock_latency") or words[1]) for words in commands if words[0] == "set_max_delay"]
    assert bounds and max(bounds) <= 1000 * limits["timing"]["max_delay_ns"], bounds


def test_each_mode_runs_the_router_on_its_own_clock(mode):
    name, commands = mode
    master, select = ROUTER_CLOCK[name]
    cases = [words for words in commands if words[0] == "set_case_analysis" and "clk_sel" in words[-1]]
    assert [words[1] for words in cases] == [select], cases
    generated = [words for words in commands if words[0] == "create_generated_clock" and option(words, "-name") == "clk_router"]
    assert len(generated) == 1 and option(generated[0], "-master_clock") == master, generated
