import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "tests"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEF = KIT / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
LIBERTY = KIT / "lib" / "NLDM"

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

# Routed gcd databases, ours first; build ours with tests/unit/routed_gcd.sh.
GCD_PLACES = [BUILD / "gcd", ROOT / "build" / "geometry"]


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: runs for minutes, left out of make test (make test-slow runs it)")


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def tree_state(folder):
    """Every file under folder with its size and modification time, or None when folder is absent."""
    folder = Path(folder)
    if not folder.exists():
        return None
    return sorted((str(path.relative_to(folder)), path.stat().st_size, path.stat().st_mtime_ns)
                  for path in folder.rglob("*"))


@pytest.fixture(scope="session")
def openroad():
    found = shutil.which("openroad")
    if found is None:
        pytest.fail("openroad is not on PATH, so the database tests cannot run")
    return found


@pytest.fixture(scope="session")
def gcd(openroad):
    """Paths of the routed gcd block and its workloads."""
    for place in GCD_PLACES:
        results = place / "results" / "asap7" / "gcd" / "base"
        if (results / "6_final.odb").is_file() and (results / "6_final.spef").is_file():
            break
    else:
        pytest.fail("no routed gcd under build/tests/gcd: run tests/unit/routed_gcd.sh")
    work = BUILD / "gcd"
    found = {
        "odb": results / "6_final.odb",
        "spef": results / "6_final.spef",
        "def": results / "6_final.def",
        "placed": results / "3_place.odb",
        "sdc": results / "6_final.sdc",
        "func_vcd": work / "func.vcd",
        "aux_vcd": work / "aux.vcd",
        "foreign": work / "foreign.odb",
    }
    missing = [name for name, path in found.items() if not path.is_file()]
    if missing:
        pytest.fail(f"the gcd test block lacks {', '.join(missing)}: run tests/unit/routed_gcd.sh")
    return found


@pytest.fixture
def scratch(request):
    """An empty folder under build/tests/unit for one test."""
    name = re.sub(r"[^\w.-]+", "_", request.node.nodeid.split("::", 1)[-1])[:120]
    folder = BUILD / "unit" / request.node.module.__name__.split(".")[-1] / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


# run files

def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    return json.dumps(str(value))


def toml_text(data):
    lines = []
    for section, body in data.items():
        tables = body if isinstance(body, list) else [body]
        for table in tables:
            lines.append(f"[[{section}]]" if isinstance(body, list) else f"[{section}]")
            lines += [f"{key} = {toml_value(value)}" for key, value in table.items()]
            lines.append("")
    return "\n".join(lines)


# the sign-off derates, which the tool checks in every mode's constraints
DERATES = """
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
"""


def two_cores():
    """A command prefix that keeps a child and everything it starts on two processors."""
    allowed = sorted(os.sched_getaffinity(0))
    return ["taskset", "-c", ",".join(map(str, allowed[-2:]))] if shutil.which("taskset") else []


def gcd_run(gcd, folder, odb=None, spef=None):
    """A complete, valid run file for the gcd block as a dict; its copies of the inputs sit in folder."""
    folder = Path(folder)
    inputs = folder / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    shutil.copy(odb or gcd["odb"], inputs / "6_final.odb")
    shutil.copy(spef or gcd["spef"], inputs / "6_final.spef")
    (inputs / "memory_currents.csv").write_text("master,zero_ma,upper_ma\n")
    # gcd has one clock and no mux, so both modes share its constraints and differ in workload
    sdc = inputs / "gcd.sdc"
    sdc.write_text((FLOW_HOME / "designs" / "asap7" / "gcd" / "constraint.sdc").read_text() + DERATES)
    shutil.copy(gcd["func_vcd"], inputs / "func.vcd")
    shutil.copy(gcd["aux_vcd"], inputs / "aux.vcd")
    return {
        "design": {
            "odb": "inputs/6_final.odb",
            "spef": "inputs/6_final.spef",
            "liberty_typical": [str(LIBERTY / "asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")],
            "liberty_slow": [str(LIBERTY / "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")],
            "liberty_fast": [str(LIBERTY / "asap7sc7p5t_*_RVT_FF_nldm_2*.lib*")],
        },
        "mode": [
            {"name": "func", "sdc": "inputs/gcd.sdc", "activity": "inputs/func.vcd", "scope": "gcd_tb/dut"},
            {"name": "aux", "sdc": "inputs/gcd.sdc", "activity": "inputs/aux.vcd", "scope": "gcd_tb/dut"},
        ],
        "memory": {"currents": "inputs/memory_currents.csv"},
        "supply": {"power": "VDD", "ground": "VSS", "nominal_v": 0.70, "budget_mv": 35.0, "level_above_mv": 1.1},
        "layers": {"allowed": ["M3", "M4", "M5", "M6", "M7"], "keep_clear_over_pins": True},
        "protect": {"nets": [], "guard_um": 0.1},
        "timing": {"corners": ["slow", "fast"], "derate_pct": 5.0, "guard_ns": 0.010},
        "limits": {"rounds": 1, "minutes": 10, "benefit_floor_mv": 0.05},
        "output": {"folder": "out"},
    }


def write_run(folder, data, name="run.toml"):
    path = Path(folder) / name
    path.write_text(toml_text(data))
    return path


@pytest.fixture
def make_run(gcd):
    """make_run(folder, edit=None, **inputs): a gcd run file in folder, after edit(data) changes its dict."""

    def make(folder, edit=None, **inputs):
        data = gcd_run(gcd, folder, **inputs)
        if edit is not None:
            edit(data)
        return write_run(folder, data)

    return make


# the command line

class Result:
    def __init__(self, completed):
        self.code = completed.returncode
        self.out = completed.stdout
        self.err = completed.stderr

    def __repr__(self):
        return f"exit {self.code}\nstdout:\n{self.out[-2000:]}\nstderr:\n{self.err[-2000:]}"


def pdnaugment(*arguments, timeout=240, cwd=None):
    """Run bin/pdnaugment; a time-out fails the test."""
    command = [*two_cores(), str(ROOT / "bin" / "pdnaugment"), *map(str, arguments)]
    environment = dict(os.environ, PYTHONPATH=str(ROOT), PDNAUGMENT_CORES="2")
    try:
        completed = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd or ROOT,
                                   env=environment)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(command)} ran past {timeout} s")
    return Result(completed)


def openroad_python(script, *arguments, timeout=300, cwd=None):
    """Run a script in openroad -python; returns its completed process."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    command = [*two_cores(), "openroad", "-python", "-no_init", "-no_splash", "-exit", str(script), *map(str, arguments)]
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd or ROOT, env=environment)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{' '.join(command)} ran past {timeout} s")


@pytest.fixture(scope="session")
def gcd_snapshot(gcd):
    """The snapshot folder of the routed gcd block, written once by the exporter."""
    folder = BUILD / "unit" / "gcd_snapshot"
    if folder.exists():
        shutil.rmtree(folder)
    completed = openroad_python(ROOT / "pdnaugment" / "odb" / "export.py", gcd["odb"], folder)
    if completed.returncode != 0 or not (folder / "snapshot.json").is_file():
        pytest.fail(f"the exporter failed on gcd (exit {completed.returncode}):\n{completed.stdout[-2000:]}{completed.stderr[-2000:]}")
    return folder
