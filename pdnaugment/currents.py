"""Instance power as the judge finds it, and the instance currents of every scenario."""

import csv
import re
from dataclasses import dataclass
from pathlib import Path

from .session import InputError, Session, run_all
from .timing import CORNERS, timer_libraries

ANNOTATED_PCT = 95.0  # the judge's least share of pins with activity from the workload
CASES = ("zero", "upper")


@dataclass
class Power:
    """One mode's power at the typical corner."""

    mode: str
    watts: dict  # instance: W, as the database names it
    masters: dict  # instance: master
    macros: set  # instances whose master is a block
    pins: int
    annotated: int
    unannotated: list  # a few pins without workload activity, for the report


def read_memory_currents(path):
    """{master: {"zero": A, "upper": A}} from the memory-current file."""
    path = Path(path)
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise InputError(f"cannot read the memory-current file {path}: {error.strerror}") from error
    if not rows or [word.strip() for word in rows[0]] != ["master", "zero_ma", "upper_ma"]:
        raise InputError(f"{path} must begin with the header master,zero_ma,upper_ma")
    found = {}
    for number, row in enumerate(rows[1:], 2):
        if not any(word.strip() for word in row):
            continue
        try:
            master, zero, upper = (word.strip() for word in row)
            values = {"zero": float(zero) / 1e3, "upper": float(upper) / 1e3}
        except ValueError as error:
            raise InputError(f"{path}:{number}: a row is a master and two currents in mA") from error
        if not master or master in found or any(value < 0 or value != value for value in values.values()):
            raise InputError(f"{path}:{number}: {master or 'a row'} is named twice, unnamed or has a negative current")
        found[master] = values
    return found


def _cells(text):
    return set(re.findall(r'^\s*cell\s*\(\s*"?([^\s")]+)', text, re.M))


def _group_end(text, start):
    """The index just past the brace that closes the group whose body begins at start."""
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match[0] == "{" else -1
        if depth == 0:
            return match.end()
    raise InputError("a Liberty group is not closed")


def zero_power(text):
    """The Liberty text with every internal and leakage power value set to zero; indices stay as they are."""
    pieces, at = [], 0
    for match in re.finditer(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{", text):
        if match.start() < at:
            continue
        end = _group_end(text, match.end())
        body = text[match.start():end]
        body = re.sub(r"(\bvalues\s*\()([^)]*)(\))", lambda found: found[1] + re.sub(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?", "0", found[2]) + found[3], body)
        body = re.sub(r"(\bvalue\s*:\s*)[^;]+;", r"\g<1>0;", body)
        pieces += [text[at:match.start()], body]
        at = end
    pieces.append(text[at:])
    return re.sub(r"(\b(?:default_)?cell_leakage_power\s*:\s*)[^;]+;", r"\g<1>0;", "".join(pieces))


def power_libraries(libs, memory_masters, folder):
    """The typical Liberty files for power: a run-time copy of each that holds a master of the memory-current file,
    with its power zeroed and its clocked arcs taken as combinational, as the judge takes a macro's."""
    folder = Path(folder).resolve()
    views, seen = [], set()
    for lib in timer_libraries(libs, folder / "timer"):
        text = Path(lib).read_text(errors="replace") if str(lib).endswith(".lib") else None
        cells = _cells(text) if text is not None else set()
        if not cells & set(memory_masters):
            views.append(Path(lib))
            continue
        seen |= cells & set(memory_masters)
        # Nor does the timer pass activity behind a macro's clocked outputs, unless their arcs are combinational.
        text = re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", zero_power(text))
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(lib).name
        if not copy.is_file() or copy.read_text(errors="replace") != text:
            copy.write_text(text)
        views.append(copy)
    if missing := sorted(set(memory_masters) - seen):
        raise InputError(f"no typical Liberty file holds {', '.join(missing)} of the memory-current file")
    return views


def vcd_scopes(path):
    """Every scope of a VCD file's header, as slash-separated paths."""
    scopes, stack = set(), []
    try:
        with open(path, errors="replace") as stream:
            for line in stream:
                for match in re.finditer(r"\$(scope|upscope|enddefinitions)\b(?:\s+\S+\s+(\S+))?", line):
                    if match[1] == "enddefinitions":
                        return scopes
                    if match[1] == "scope":
                        stack.append(match[2])
                        scopes.add("/".join(stack))
                    elif stack:
                        stack.pop()
    except OSError as error:
        raise InputError(f"cannot read the VCD {path}: {error.strerror}") from error
    raise InputError(f"the VCD {path} has no $enddefinitions")


def check_activity(mode):
    """Raise InputError unless the mode's VCD exists and holds its scope."""
    if not mode.activity:
        raise InputError(f"mode {mode.name} has no activity file")
    scopes = vcd_scopes(mode.activity)
    if mode.scope not in scopes:
        near = sorted(scope for scope in scopes if scope.count("/") <= mode.scope.count("/") + 1)[:4]
        raise InputError(f"the VCD {mode.activity} of mode {mode.name} has no scope {mode.scope} (it has {', '.join(near)})")


def ports_session(odb, mode, libs, folder, root, timeout_s=1800):
    """The child that writes the mode's constraints as the timer holds them, at the typical corner."""
    name = f"ports_{mode.name}"
    variables = {"SIGNOFF_MODE": mode.name, "SIGNOFF_CORNER": CORNERS["typical"], "SIGNOFF_ROLE": "typical"} | mode.variables
    return Session(name, "ports.tcl", folder, {"odb": Path(odb).resolve(), "spef": "", "libs": [Path(lib) for lib in libs],
                                              "sdc": [(Path(root) / sdc).resolve() for sdc in mode.sdc], "root": Path(root).resolve(),
                                              "vars": variables, "out": f"{name}.sdc"}, [f"{name}.sdc"], timeout_s)


def port_constraints(session):
    """Write the ports' drivers and loads alone, from the written constraints, beside them; returns that file."""
    text = session.result(session.results[0]).read_text().replace("\\\n", " ")
    lines = re.findall(r"^set_(?:load|drive|driving_cell|input_transition) .*\[get_ports .*\n", text, re.M)
    path = session.result(f"{session.name}.ports.sdc")
    path.write_text("".join(lines))
    return path


def power_session(odb, spef, mode, libs, ports, folder, timeout_s=3600, threads=1):
    """The child that finds each instance's power in one mode from its VCD."""
    name = f"power_{mode.name}"
    return Session(name, "power.tcl", folder, {"odb": Path(odb).resolve(), "spef": Path(spef).resolve(),
                                               "libs": [Path(lib) for lib in libs], "ports": Path(ports).resolve(),
                                               "vcd": Path(mode.activity).resolve(), "scope": mode.scope, "out": f"{name}.tsv"},
                   [f"{name}.tsv"], timeout_s, threads)


def power_sessions(odb, spef, modes, prepared, folder, threads=1, timeout_s=3600):
    """The children that find every mode's power, as (mode, Session) pairs; prepared is what prepare() gave."""
    views, ports = prepared
    return [(mode.name, power_session(odb, spef, mode, views, ports[mode.name], folder, timeout_s, threads)) for mode in modes]


def read_power(session, mode):
    """Parse a power session's results; anything unreadable raises SessionError."""
    lines = session.result(session.results[0]).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise session.fail(f"{session.results[0]} is cut off")
    watts, masters, macros, missing, unannotated, counts = {}, {}, set(), set(), [], None
    try:
        for line in lines[:-1]:
            tag, *fields = line.split("\t")
            if tag == "power":
                instance, master, block, internal, switching, leakage, total = fields
                watts[instance] = float(total)
                masters[instance] = master
                if block == "1":
                    macros.add(instance)
            elif tag == "no_liberty":
                missing.add(fields[0])
            elif tag == "unannotated":
                unannotated.append(fields[0])
            elif tag == "pins":
                counts = tuple(map(int, fields))
            else:
                raise ValueError(f"unknown line {tag}")
    except ValueError as error:
        raise session.fail(f"unreadable result ({error})") from error
    if counts is None or not watts:
        raise session.fail("the result lacks the instances or the pin count")
    if missing:
        raise InputError(f"the typical Liberty files have no cell {', '.join(sorted(missing))}, so their power is not known")
    if bad := [name for name, value in watts.items() if not value == value or value < 0]:
        raise session.fail(f"instance {bad[0]} has no usable power")
    return Power(mode, watts, masters, macros, *counts, unannotated)


def prepare(odb, modes, libs, memory_masters, folder, root, jobs=2, timeout_s=1800):
    """What every power run of a run shares: the Liberty views and each mode's port constraints.

    libs are the typical Liberty files as the run gives them. The VCD of every mode is checked for its scope
    first. The port constraints depend only on the SDC and the netlist, so they are written once, from odb.
    Returns (Liberty files, {mode: port constraints}).
    """
    folder = Path(folder).resolve()
    for mode in modes:
        check_activity(mode)
    views = power_libraries(libs, memory_masters, folder / "liberty")
    sessions = [ports_session(odb, mode, views, folder, root, timeout_s) for mode in modes]
    run_all(sessions, jobs)
    return views, {mode.name: port_constraints(session) for mode, session in zip(modes, sessions)}


def read_powers(pairs, modes, annotated_pct=ANNOTATED_PCT):
    """{mode: Power} of sessions that have run. Too few pins with workload activity is an input error."""
    found = {}
    for mode, (name, session) in zip(modes, pairs):
        power = found[name] = read_power(session, name)
        share = 100 * power.annotated / power.pins if power.pins else 0
        if share < annotated_pct:
            raise InputError(f"the VCD {mode.activity} gives activity to {share:.1f}% of the pins in mode {name}, under "
                             f"{annotated_pct:g}% (scope {mode.scope}; such as {', '.join(power.unannotated[:3])})")
    return found


def run_power(odb, spef, modes, prepared, folder, jobs=2, cores=2, timeout_s=3600):
    """Find every mode's instance power side by side; returns {mode: Power}."""
    pairs = power_sessions(odb, spef, modes, prepared, folder, max(1, cores // max(1, min(jobs, len(modes)))), timeout_s)
    run_all([session for _, session in pairs], jobs)
    return read_powers(pairs, modes)


def write_power(power, path):
    """Write one mode's instance power as a TSV of instance and watts."""
    with open(path, "w") as stream:
        stream.write("instance\tpower_w\n")
        stream.writelines(f"{name}\t{watts:.6e}\n" for name, watts in sorted(power.watts.items()))


def scenarios(powers, memory, nominal_v):
    """{MODE-CASE: {instance: A}}: each instance's power over the nominal supply, and for a macro its master's
    current of the memory case. Every macro master needs a row of the memory-current file, and every row a macro."""
    found = {}
    for mode, power in powers.items():
        masters = {power.masters[name] for name in power.macros}
        if missing := sorted(masters - memory.keys()):
            raise InputError(f"the memory-current file has no row for the macro masters {', '.join(missing)}")
        if extra := sorted(memory.keys() - masters):
            raise InputError(f"the memory-current file names {', '.join(extra)}, which are no macro masters of the block")
        for case in CASES:
            currents = {name: watts / nominal_v for name, watts in power.watts.items()}
            for name in power.macros:
                currents[name] += memory[power.masters[name]][case]
            found[f"{mode}-{case}"] = currents
    return found
