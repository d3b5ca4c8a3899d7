"""Extraction and re-timing in child sessions, and the comparison of a state with the no-edit reference."""

import math
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

from .session import InputError, Session, run, run_all

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RULES = KIT / "rcx_patterns.rules"

# The kit's Liberty corners, by role, with the names that the judge gives them.
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
# A positive worst slack may fall by this much, and an endpoint that loses less is not traced.
POSITIVE_FALL_NS = 0.001
# The judge prints each check's worst slack to five significant digits and its total negative slack to four.
WORST_DIGITS, TOTAL_DIGITS = 5, 4
# endpoints of each check that the input's own timing traces, worst first
REFERENCE_TRACE = 1000

# The judge's slack items, each with its side: the timer's role, or setup and hold split at ports.
KINDS = {"setup": "max", "output_setup": "max", "recovery": "max", "gating_setup": "max",
         "hold": "min", "output_hold": "min", "removal": "min", "gating_hold": "min"}
ROLES = {"recovery": "recovery", "removal": "removal", "clock gating setup": "gating_setup", "clock gating hold": "gating_hold"}


@dataclass
class Mode:
    """One mode of the block: its constraints and its workload."""

    name: str
    sdc: list
    activity: Path = None
    scope: str = ""
    variables: dict = field(default_factory=dict)


@dataclass
class Endpoint:
    kind: str  # one of KINDS
    role: str  # the timer's check role, such as "setup" or "output hold"
    pin: str
    slack_ns: float
    start: str


@dataclass
class Timing:
    """One mode at one corner, as the timer saw it."""

    mode: str
    corner: str
    endpoints: dict  # (kind, pin): Endpoint, the worst path of that kind at that pin
    worst_ns: dict  # side: the timer's own worst slack
    paths: dict  # (side, pin): nets on the paths to that pin under the trace limit, from the endpoint back
    nets: dict  # net: (setup slack, hold slack) at its driver, in ns; None where no path passes
    limits: dict  # max_slew, max_capacitance, max_fanout: {violating pin: slack}
    derates: dict  # (cell_delay or net_delay, early or late): factor on the whole design
    unannotated: set = field(default_factory=set)  # loaded nets with no or partial parasitics
    near: dict = field(default_factory=dict)  # net: slew slack in ns, for the pins within 30 ps of their limit
    references: dict = field(default_factory=dict)  # port: {clock: reference pin or None} of its input or output delays
    near_pins: dict = field(default_factory=dict)  # pin: its net, for the pins within 30 ps of their slew limit

    def figures(self, kinds):
        """(WNS, TNS, failing endpoints) in ns over one kind, a list of kinds or a side; WNS is None where nothing is timed."""
        kinds = [kind for kind, side in KINDS.items() if side == kinds] if kinds in SIDES else [kinds] if isinstance(kinds, str) else kinds
        worst = {}
        for (kind, pin), end in self.endpoints.items():
            if kind in kinds:
                worst[pin] = min(end.slack_ns, worst.get(pin, end.slack_ns))
        if not worst:
            return None, 0.0, 0
        slacks = worst.values()
        return min(slacks), sum(min(0.0, slack) for slack in slacks), sum(slack < 0 for slack in slacks)


@dataclass
class Worse:
    """An endpoint that lost slack against the reference, with the nets of its worst path in this state."""

    mode: str
    corner: str
    kind: str
    pin: str
    reference_ns: float  # None where the reference has no such endpoint
    slack_ns: float
    nets: list


@dataclass
class Comparison:
    worse: list  # of Worse
    figures: list  # (mode, corner, figure, reference, state, worse) for every figure compared

    @property
    def holds(self):
        """Every figure of the timing bar holds, so the state is kept."""
        return not any(row[5] for row in self.figures)

    @property
    def nets(self):
        """Every net on the worst path of an endpoint that got worse."""
        return sorted({net for one in self.worse for net in one.nets})


def printed(value, digits):
    """A figure as the judge prints it."""
    return float(f"{value:.{digits}g}")


def newly_failing(timing, reference, kind):
    """The endpoints of a check whose slack is negative in timing and was not in the reference."""
    found = []
    for (end_kind, pin), end in timing.endpoints.items():
        before = reference.endpoints.get((kind, pin))
        if end_kind == kind and end.slack_ns < 0 and (before is None or before.slack_ns >= 0):
            found.append(pin)
    return sorted(found)


def kit_cut_resistance(path=KIT / "setRC.tcl"):
    """{cut layer: ohms a cut} from the kit's set_layer_rc lines, which give kOhm."""
    text = Path(path).read_text()
    found = {layer: 1000 * float(value) for layer, value in re.findall(r"set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)", text)}
    if not found:
        raise InputError(f"{path} gives no via resistance")
    return found


def extract(odb, folder, name="extract", rules=RULES, cuts=None, timeout_s=3600, threads=1):
    """Extract the written database into folder/NAME.spef in a child, which never saves the database."""
    folder = Path(folder).resolve()
    spef = folder / f"{name}.spef"
    session = Session(name, "extract.tcl", folder, {"odb": Path(odb).resolve(), "rules": Path(rules), "spef": spef,
                                                   "cuts": cuts if cuts is not None else kit_cut_resistance()},
                      [spef.name], timeout_s, threads)
    run(session)
    _settle_divider(session, spef)
    return spef


def _settle_divider(session, spef):
    """Check the file and, where a name holds a slash, give it another divider, as the judge does."""
    head, size = b"", 1 << 20
    with open(spef, "rb") as stream:
        while b"*D_NET" not in head:
            chunk = stream.read(size)
            if not chunk:
                break
            head += chunk
    if b"*D_NET" not in head or b"*C_UNIT 1 PF" not in head:
        raise session.fail("extraction found no routed net")
    names = head[:head.index(b"*D_NET")].decode(errors="replace")
    if not re.search(r"^\*\d+ \S*[^\\\s]/", names, re.M):
        return
    temporary = spef.with_suffix(".divided")
    with open(spef, "rb") as source, open(temporary, "wb") as target:
        first = source.read(size)
        target.write(first.replace(b"*DIVIDER /", b"*DIVIDER |", 1))
        while chunk := source.read(size):
            target.write(chunk)
    temporary.replace(spef)


def check_spef(odb, spef, libs, folder, name="spef_check", timeout_s=1800):
    """Raise InputError where the SPEF names a net or pin that the database lacks, or leaves drivers without parasitics."""
    session = Session(name, "check.tcl", folder, {"odb": Path(odb).resolve(), "spef": Path(spef).resolve(),
                                                 "libs": [Path(lib) for lib in libs], "out": f"{name}.tsv"}, [f"{name}.tsv"], timeout_s)
    log = run(session)
    if lost := re.findall(r" line \d+, (.* not found)", log):
        raise InputError(f"the SPEF {spef} does not fit the database {odb}: {lost[0]}, and {len(lost) - 1} more")
    rows = _rows(session, f"{name}.tsv")
    if not rows.get("loaded") or not int(rows["loaded"][0][0]):
        raise InputError(f"the database {odb} has no routed signal net")
    if bare := [net for net, in rows.get("unannotated", [])]:
        raise InputError(f"the SPEF {spef} gives no or partial parasitics for {len(bare)} routed nets of {odb}, such as {bare[0]}")


def timer_libraries(libs, folder):
    """The Liberty files as the judge's timer reads them: a copy wherever a fault of the kit is mended."""
    folder = Path(folder)
    views = []
    for lib in map(Path, libs):
        if lib.suffix != ".lib":
            views.append(lib)
            continue
        # A clock gate that is held open would pass no rising edge: a falling-only arc's condition then disables its default arc.
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", lib.read_text(errors="replace"))
        if not count:
            views.append(lib)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / lib.name
        if not copy.is_file() or copy.read_text(errors="replace") != text:
            copy.write_text(text)
        views.append(copy)
    return views


def timing_session(odb, spef, mode, corner, libs, folder, root, trace=None, timeout_s=3600, threads=1):
    """The child that times one mode at one corner (slow, typical or fast) on the database with its SPEF.

    The mode's SDC files are sourced from root, and relative ones are found there.
    """
    name = f"timing_{mode.name}_{corner}"
    variables = {"SIGNOFF_MODE": mode.name, "SIGNOFF_CORNER": CORNERS[corner], "SIGNOFF_ROLE": corner} | mode.variables
    return Session(name, "timing.tcl", folder,
                   {"odb": Path(odb).resolve(), "spef": Path(spef).resolve(), "libs": [Path(lib) for lib in libs],
                    "sdc": [(Path(root) / sdc).resolve() for sdc in mode.sdc], "root": Path(root).resolve(), "vars": variables,
                    "trace": trace or {"max": 0.0, "min": 0.0, "guard": 0.0, "count": 0}, "out": f"{name}.tsv",
                    "constraints": f"{name}.sdc"},
                   [f"{name}.tsv", f"{name}.sdc"], timeout_s, threads)


def timing_sessions(odb, spef, modes, libraries, folder, root, reference=None, guard_ns=0.0, threads=1, timeout_s=3600,
                    per_check=0):
    """The children that time every mode at every corner, as ((mode, corner), Session) pairs.

    libraries is {corner: Liberty files}. Each session traces the paths of every endpoint that could count as
    worse in compare(): under the guard over zero, and with a reference, under the guard over each check's worst
    slack. With per_check, a session traces instead the endpoints of each check under the guard over that check's
    own worst slack (over zero where it is negative), at most per_check of them, worst first.
    """
    folder = Path(folder).resolve()
    views = {corner: timer_libraries(libs, folder / "liberty" / corner) for corner, libs in libraries.items()}
    pairs = []
    for mode in modes:
        for corner in libraries:
            known = reference[mode.name, corner] if reference is not None else None
            if per_check:
                trace = {"max": -1e9, "min": -1e9, "guard": guard_ns, "count": per_check}
            else:
                trace = {side: max(guard_bar(known, kind, guard_ns) for kind in KINDS if KINDS[kind] == side) + POSITIVE_FALL_NS
                         for side in SIDES} | {"guard": 0.0, "count": 0}
            pairs.append(((mode.name, corner), timing_session(odb, spef, mode, corner, views[corner], folder, root, trace,
                                                               timeout_s, threads)))
    return pairs


def read_timings(pairs):
    """{(mode, corner): Timing} of sessions that have run."""
    return {key: read_timing(session, *key) for key, session in pairs}


def run_timing(odb, spef, modes, libraries, folder, root, reference=None, guard_ns=0.0, jobs=4, cores=4, timeout_s=3600,
               per_check=0):
    """Time every mode at every corner side by side; returns {(mode, corner): Timing}."""
    count = len(modes) * len(libraries)
    pairs = timing_sessions(odb, spef, modes, libraries, folder, root, reference, guard_ns, _threads(cores, jobs, count),
                            timeout_s, per_check)
    run_all([session for _, session in pairs], jobs)
    return read_timings(pairs)


def retime(odb, modes, libraries, power, folder, root, reference=None, guard_ns=0.0, jobs=6, cores=6, timeout_s=3600,
           per_check=0):
    """Extract a written database, then time every mode at every corner and find each mode's power, side by side.

    power is what currents.prepare() gave for the run. Returns (SPEF, {(mode, corner): Timing}, {mode: Power}).
    """
    from . import currents

    folder = Path(folder).resolve()
    spef = extract(odb, folder, timeout_s=timeout_s, threads=min(cores, 4))
    count = len(modes) * (len(libraries) + 1)
    threads = _threads(cores, jobs, count)
    timed = timing_sessions(odb, spef, modes, libraries, folder, root, reference, guard_ns, threads, timeout_s, per_check)
    powered = currents.power_sessions(odb, spef, modes, power, folder, threads, timeout_s)
    run_all([session for _, session in timed + powered], jobs)
    return spef, read_timings(timed), currents.read_powers(powered, modes)


def _threads(cores, jobs, count):
    return max(1, cores // max(1, min(jobs, count)))


def guard_bar(reference, kind, guard_ns):
    """The slack under which an endpoint or net of that kind is guarded: the guard over the reference's worst slack
    where that is positive, else over zero."""
    worst = reference.figures(kind)[0] if reference is not None else None
    return guard_ns + max(0.0, worst if worst is not None else 0.0)


def guarded_nets(timings, guard_ns, reference=None):
    """The signal nets whose setup slack lies under the guard in some mode and corner.

    Coupling from a strap slows the net beside it, which costs setup slack. Hold slack is lost only on the
    capture side of a clock, and clock nets are protected outright.
    """
    found = set()
    for key, timing in timings.items():
        bar = guard_bar((reference or timings)[key], "max", guard_ns)
        found |= {net for net, (late, _) in timing.nets.items() if late is not None and late < bar}
    return found


def _rows(session, name):
    """{tag: [fields]} of a result file, which must end with its end line."""
    rows = {}
    lines = session.result(name).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise session.fail(f"{name} is cut off")
    for line in lines[:-1]:
        tag, *fields = line.split("\t")
        rows.setdefault(tag, []).append(fields)
    return rows


def _least(*values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def _slack(text):
    value = float(text)
    return None if not math.isfinite(value) or abs(value) > 1e6 else value


def read_timing(session, mode, corner):
    """Parse a timing session's results; anything unreadable or inconsistent raises SessionError."""
    try:
        rows = _rows(session, session.results[0])
        endpoints, paths, worst = {}, {}, {}
        for side, role, port, slack, pin, start in rows.get("end", []):
            kind = ROLES.get(role) or ("output_" if port == "1" else "") + SIDES[side]
            one = Endpoint(kind, role, pin, float(slack), start)
            if KINDS[kind] != side:
                raise ValueError(f"a {role} check on the {side} side")
            if (kind, pin) not in endpoints or one.slack_ns < endpoints[kind, pin].slack_ns:
                endpoints[kind, pin] = one
        for side, pin, *nets in rows.get("path", []):
            known = paths.setdefault((side, pin), [])
            known += [net for net in nets if net not in known]
        for side, value in rows.get("worst", []):
            worst[side] = _slack(value)
        nets = {}
        for net, late, early in rows.get("net", []):
            # A net with several drivers keeps the worst of them.
            nets[net] = tuple(_least(*pair) for pair in zip(nets.get(net, (None, None)), (_slack(late), _slack(early))))
        limits = {kind: {} for kind, _ in rows.get("limit", [])}
        for kind, pin, slack in rows.get("violator", []):
            limits[kind][pin] = float(slack)
        if any(len(limits[kind]) != int(count) for kind, count in rows.get("limit", [])):
            raise ValueError("the violators do not add up")
    except (ValueError, TypeError) as error:
        raise session.fail(f"unreadable result ({error})") from error
    if set(worst) != set(SIDES) or set(limits) != {"max_slew", "max_capacitance", "max_fanout"} or not rows.get("loaded"):
        raise session.fail("the result lacks the worst slack, the limit checks or the parasitics count")
    for side in SIDES:
        found = [end.slack_ns for end in endpoints.values() if KINDS[end.kind] == side]
        # The timer keeps single-precision numbers.
        if worst[side] is not None and found and worst[side] < min(0.0, min(found)) - 1e-5:
            raise session.fail(f"the worst {SIDES[side]} slack, {worst[side]} ns, is on no reported path")
    near, near_pins = {}, {}
    for kind, net, slack, pin in rows.get("near", []):
        if net:
            near[net] = min(float(slack), near.get(net, float(slack)))
            near_pins[pin] = net
    constraints = session.result(session.results[1])
    try:
        references = read_references(constraints)
    except ValueError as error:
        raise session.fail(str(error)) from error
    return Timing(mode, corner, endpoints, worst, paths, nets, limits, read_derates(constraints),
                  {net for net, in rows.get("unannotated", [])}, near, references, near_pins)


def read_derates(path):
    """{(cell_delay or net_delay, early or late): factor} on the whole design, from write_sdc's output.

    Each is the least safe factor over clock and data paths and both edges.
    """
    cases = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        flags = {word[1:] for word in words[1:-1] if word.startswith("-")}
        if "cell_check" in flags:
            continue
        for what in [what for what in ("cell_delay", "net_delay") if what in flags] or ["cell_delay", "net_delay"]:
            for path_kind in [kind for kind in ("clock", "data") if kind in flags] or ["clock", "data"]:
                for edge in [edge for edge in ("rise", "fall") if edge in flags] or ["rise", "fall"]:
                    for side in [side for side in ("early", "late") if side in flags]:
                        cases[what, path_kind, edge, side] = float(words[-1])
    found = {}
    for what in ("cell_delay", "net_delay"):
        for side in ("early", "late"):
            factors = [cases.get((what, kind, edge, side), 1.0) for kind in ("clock", "data") for edge in ("rise", "fall")]
            found[what, side] = min(factors) if side == "late" else max(factors)
    return found


# an object argument of a written SDC line, braced or bare, with what precedes it
SDC_OBJECT = re.compile(r"(-\w+\s+)?\[get_(\w+)\s+(?:\{([^}]*)\}|((?:\\.|[^\s\]\\])+))\]")


def read_references(path):
    """{port: {clock: reference pin or None}} of the input and output delays in write_sdc's output.

    A delay with -reference_pin counts from the clock's arrival at that pin, which the block's constraints may
    choose from the layout itself (the register nearest the mean arrival). A delay set on an internal pin names no
    port and is passed over."""
    found = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        objects = [(flag.strip(), kind, (braced or bare).replace("\\", "").split())
                   for flag, kind, braced, bare in SDC_OBJECT.findall(line)]
        clocks = [names for flag, kind, names in objects if flag == "-clock" and kind == "clocks" and names]
        pins = [names for flag, kind, names in objects if flag == "-reference_pin" and kind == "pins" and names]
        targets = [(kind, names) for flag, kind, names in objects if flag not in ("-clock", "-reference_pin") and names]
        if not targets or ("-clock" in words) != bool(clocks) or ("-reference_pin" in words) != bool(pins):
            raise ValueError(f"cannot read the clock, reference pin and ports of {line.strip()[:200]} in {path}")
        kind, names = targets[-1]
        if kind != "ports":
            continue
        for port in names:
            found.setdefault(port, {})[clocks[0][0] if clocks else None] = pins[0][0] if pins else None
    return found


def check_derates(timings, percent):
    """Raise InputError where a mode's SDC derates cells or nets on the whole design by less than percent."""
    for (mode, corner), timing in timings.items():
        for (what, side), factor in timing.derates.items():
            margin = 100 * (factor - 1) * (1 if side == "late" else -1)
            if margin < percent - 1e-6:
                raise InputError(f"the SDC of mode {mode} derates {side} {what.replace('_', ' ')} by {margin:g}% "
                                 f"on the whole design at {corner}, and the run asks {percent:g}%")


def compare(state, reference, guard_ns, fall_ns=POSITIVE_FALL_NS):
    """Compare a state's timing with the no-edit reference, mode by mode, corner by corner and check by check.

    The figures are the judge's: for each check, no endpoint newly failing, WNS (the worst slack, taken as zero
    when positive) and TNS no worse than the reference's as the judge prints them, no more failing endpoints, and a
    worst slack lower by at most fall_ns. For each electrical limit no pin may newly violate it, and no loaded net
    may newly lack parasitics. An endpoint is worse, and its path traced, where its slack fell by more than fall_ns
    and now lies under the guard over its check's worst reference slack (over zero where that is negative).
    """
    worse, figures = [], []
    for key, timing in state.items():
        known = reference.get(key)
        if known is None:
            raise ValueError(f"the reference has no timing of mode {key[0]} at {key[1]}")
        for kind, side in KINDS.items():
            old, new = known.figures(kind), timing.figures(kind)
            if old[0] is None and new[0] is None:
                continue
            old_wns, new_wns = (None if worst is None else printed(min(0.0, worst), WORST_DIGITS) for worst in (old[0], new[0]))
            newly = newly_failing(timing, known, kind)
            checks = ((f"{kind}_new_failures", 0, len(newly), bool(newly)),
                      (f"{kind}_wns_ns", old_wns, new_wns, new_wns is not None and (old_wns is None or new_wns < old_wns)),
                      (f"{kind}_tns_ns", old[1], new[1], printed(new[1], TOTAL_DIGITS) < printed(old[1], TOTAL_DIGITS)),
                      (f"{kind}_failing", old[2], new[2], new[2] > old[2]),
                      (f"{kind}_worst_ns", old[0], new[0], new[0] is not None and (old[0] is None or new[0] < old[0] - fall_ns)))
            figures += [(*key, *check) for check in checks]
            bar = guard_bar(known, kind, guard_ns)
            for (end_kind, pin), end in timing.endpoints.items():
                before = known.endpoints.get((kind, pin))
                if end_kind == kind and end.slack_ns < bar and (before is None or end.slack_ns < before.slack_ns - fall_ns):
                    worse.append(Worse(*key, kind, pin, before.slack_ns if before else None, end.slack_ns, timing.paths.get((side, pin), [])))
        for kind, pins in timing.limits.items():
            figures.append((*key, f"{kind}_violators", len(known.limits[kind]), len(pins), bool(pins.keys() - known.limits[kind].keys())))
        figures.append((*key, "unannotated_nets", len(known.unannotated), len(timing.unannotated), bool(timing.unannotated - known.unannotated)))
    if untraced := [one for one in worse if not one.nets]:
        raise ValueError(f"{len(untraced)} worse endpoints have no traced path, such as {untraced[0].pin}: time the state with its reference")
    return Comparison(sorted(worse, key=lambda one: one.slack_ns), figures)
