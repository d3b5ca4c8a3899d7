"""Reading and checking the run file."""

import glob
import os
import hashlib
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


class InputError(Exception):
    """Bad or unsupported input: the command stops before writing anything."""


SCHEMA = {
    "design": {"odb": str, "spef": str, "liberty_typical": list, "liberty_slow": list, "liberty_fast": list},
    "mode": {"name": str, "sdc": str, "activity": str, "scope": str},
    "memory": {"currents": str},
    "supply": {"power": str, "ground": str, "nominal_v": float, "budget_mv": float, "level_above_mv": float,
               "margin_mv": float},
    "layers": {"allowed": list, "keep_clear_over_pins": bool},
    "protect": {"nets": list, "guard_um": float},
    "timing": {"corners": list, "derate_pct": float, "guard_ns": float, "trial": bool},
    "limits": {"rounds": int, "batches": int, "reviewed": int, "minutes": float, "benefit_floor_mv": float,
               "candidates": int, "ripped_nets": int, "trial_rounds": int, "proof_ripped_nets": int},
    "output": {"folder": str},
}

DEFAULTS = {
    "supply": {"power": "VDD", "ground": "VSS", "nominal_v": 0.70, "budget_mv": 35.0, "margin_mv": 1.0},
    "layers": {"allowed": ["M3", "M4", "M5", "M6", "M7"], "keep_clear_over_pins": True},
    "protect": {"nets": [], "guard_um": 0.1},
    "timing": {"corners": ["slow", "fast"], "derate_pct": 5.0, "guard_ns": 0.010, "trial": True},
    "limits": {"rounds": 3, "batches": 40, "reviewed": 500, "minutes": 120.0, "benefit_floor_mv": 0.05,
               "candidates": 20000, "ripped_nets": 40, "trial_rounds": 2, "proof_ripped_nets": 10},
}

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


@dataclass
class Mode:
    name: str
    sdc: Path
    activity: Path
    scope: str


@dataclass
class RunFile:
    path: Path
    odb: Path
    spef: Path
    liberty: dict  # corner role -> list of Path
    modes: list
    memory_currents: Path
    supply: dict
    layers: dict
    protect: dict
    timing: dict
    limits: dict
    output: Path
    memory: dict = field(default_factory=dict)  # master -> {"zero": mA, "upper": mA}

    @property
    def block_budget_mv(self):
        return self.supply["budget_mv"] - self.supply["level_above_mv"]

    @property
    def scenarios(self):
        return [f"{mode.name}-{case}" for mode in self.modes for case in ("zero", "upper")]

    def sha256(self):
        return hashlib.sha256(self.path.read_bytes()).hexdigest()


def _typed(section, key, value, expected):
    if expected is float and isinstance(value, int) and not isinstance(value, bool):
        return float(value)
    if not isinstance(value, expected) or (expected is int and isinstance(value, bool)):
        raise InputError(f"run file: [{section}] {key} must be {expected.__name__}, not {type(value).__name__}")
    return value


def _section(data, name, table):
    known = SCHEMA[name]
    for key in table:
        if key not in known:
            raise InputError(f"run file: unknown key [{name}] {key}")
    merged = dict(DEFAULTS.get(name, {}))
    merged.update({key: _typed(name, key, value, known[key]) for key, value in table.items()})
    return merged


def _existing(base, text, what):
    path = (base / os.path.expandvars(text)).resolve()
    if not path.is_file():
        raise InputError(f"run file: {what} {text} does not exist")
    return path


def _matches(base, patterns, what):
    found = []
    for pattern in patterns:
        hits = sorted(glob.glob(str(base / os.path.expandvars(pattern))))
        if not hits:
            raise InputError(f"run file: {what} {pattern} matches no file")
        found += [Path(hit).resolve() for hit in hits]
    return found


def read_memory_currents(path):
    """{master: {case: milliamperes}} from a CSV with the header master,zero_ma,upper_ma."""
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].replace(" ", "") != "master,zero_ma,upper_ma":
        raise InputError(f"memory currents: {path.name} must begin with the header master,zero_ma,upper_ma")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        words = [word.strip() for word in line.split(",")]
        try:
            zero, upper = float(words[1]), float(words[2])
        except (IndexError, ValueError):
            raise InputError(f"memory currents: line {number} of {path.name} is not master,zero_ma,upper_ma") from None
        if len(words) != 3 or zero < 0 or upper < zero:
            raise InputError(f"memory currents: line {number} of {path.name} needs 0 <= zero_ma <= upper_ma")
        table[words[0]] = {"zero": zero, "upper": upper}
    return table


def load(path):
    """Read and check a run file; raise InputError on anything that does not fit."""
    path = Path(path).resolve()
    if not path.is_file():
        raise InputError(f"run file {path} does not exist")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"run file: {error}") from None
    for name in data:
        if name not in SCHEMA:
            raise InputError(f"run file: unknown section [{name}]")
    base = path.parent
    design = _section(data, "design", data.get("design", {}))
    for key in ("odb", "spef"):
        if key not in design:
            raise InputError(f"run file: [design] {key} is missing")
    liberty = {role: _matches(base, design.get(f"liberty_{role}", []), f"liberty_{role}") for role in ("typical", "slow", "fast")}
    if not liberty["typical"]:
        raise InputError("run file: [design] liberty_typical is missing")

    if not isinstance(data.get("mode"), list) or not data["mode"]:
        raise InputError("run file: at least one [[mode]] is needed")
    modes = []
    for table in data["mode"]:
        entry = _section(data, "mode", table)
        for key in ("name", "sdc", "activity", "scope"):
            if key not in entry:
                raise InputError(f"run file: a [[mode]] lacks {key}")
        entry["activity"] = os.path.expandvars(entry["activity"])
        if not (base / entry["activity"]).is_file():
            raise InputError(f"run file: mode {entry['name']} has no activity file ({entry['activity']})")
        modes.append(Mode(entry["name"], _existing(base, entry["sdc"], "sdc"), (base / entry["activity"]).resolve(), entry["scope"]))
    if len({mode.name for mode in modes}) != len(modes):
        raise InputError("run file: two modes have the same name")

    memory = _section(data, "memory", data.get("memory", {}))
    if "currents" not in memory:
        raise InputError("run file: [memory] currents is missing")
    layers = _section(data, "layers", data.get("layers", {}))
    if bad := [layer for layer in layers["allowed"] if layer not in ROUTING_LAYERS[1:]]:
        raise InputError(f"run file: layers {bad} are not allowed; the tool adds metal on M3 to M7 only")
    limits = _section(data, "limits", data.get("limits", {}))
    if limits["rounds"] < 1 or limits["minutes"] <= 0:
        raise InputError("run file: [limits] rounds and minutes must be positive")
    for key in ("batches", "reviewed", "trial_rounds"):
        if limits[key] < 1:
            raise InputError(f"run file: [limits] {key} must be a positive count, not {limits[key]}")
    for key in ("ripped_nets", "proof_ripped_nets"):
        if limits[key] < 0:
            raise InputError(f"run file: [limits] {key} must not be negative")
    output = data.get("output", {})
    if "folder" not in output:
        raise InputError("run file: [output] folder is missing")
    _section(data, "output", output)

    run = RunFile(
        path=path,
        odb=_existing(base, design["odb"], "odb"),
        spef=_existing(base, design["spef"], "spef"),
        liberty=liberty,
        modes=modes,
        memory_currents=_existing(base, memory["currents"], "memory currents"),
        supply=_section(data, "supply", data.get("supply", {})),
        layers=layers,
        protect=_section(data, "protect", data.get("protect", {})),
        timing=_section(data, "timing", data.get("timing", {})),
        limits=limits,
        output=(base / os.path.expandvars(output["folder"])).resolve(),
    )
    run.memory = read_memory_currents(run.memory_currents)
    # The share differs with each block's feed and power, so no default would be right for any block.
    if "level_above_mv" not in run.supply:
        raise InputError("run file: [supply] level_above_mv is required (the level-above share of the block budget)")
    unknown = [corner for corner in run.timing["corners"] if corner not in ("slow", "typical", "fast")]
    if unknown or not run.timing["corners"]:
        raise InputError(f"run file: [timing] corners must be among slow, typical and fast, not {unknown or 'none'}")
    if run.supply["margin_mv"] < 1.0:
        raise InputError("run file: [supply] margin_mv is at least 1 mV")
    if run.block_budget_mv <= 0:
        raise InputError("run file: the level-above share leaves no block budget")
    if run.output == run.odb.parent and run.odb.name == "augmented.odb":
        raise InputError("run file: the output folder would overwrite the input database")
    return run
