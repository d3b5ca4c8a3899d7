"""The commands: input checks, the rounds of selection and re-timing, and the outputs."""

import csv
import json
import math
import os
import re
import shutil
import tempfile
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

from . import __version__, candidates, changes, currents, hotspots, keep, network, proofs, reroute, runfile, select
from . import session, solver
from . import timing
from . import odb as children
from .runfile import InputError
from .snapshot import Snapshot

KIT_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
NOT_LOADS = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.I)
CORES = int(os.environ.get("PDNAUGMENT_CORES", min(12, os.cpu_count() or 4)))
# exit status of a run that reached its safety stop on time
STOPPED = 3


class Log:
    """run.log, with a copy of each line on standard output."""

    def __init__(self, path=None):
        self.path = path
        self.lines = []
        self.started = time.monotonic()

    def __call__(self, line):
        stamped = f"[{time.monotonic() - self.started:7.1f} s] {line}"
        self.lines.append(stamped)
        print(stamped, flush=True)
        if self.path:
            with open(self.path, "a") as stream:
                stream.write(stamped + "\n")

    def attach(self, path):
        self.path = path
        Path(path).write_text("".join(line + "\n" for line in self.lines))


def _modes(run):
    return [timing.Mode(mode.name, [str(mode.sdc)], mode.activity, mode.scope) for mode in run.modes]


def _libraries(run):
    return {corner: [str(path) for path in run.liberty[corner]] for corner in run.timing["corners"]}


def _protected(run):
    return list(run.protect["nets"])


# input checks

def _snapshot(odb_path, folder, protect, log):
    """Export a database's snapshot; a refusal of the exporter is an input error."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    arguments = [odb_path, folder]
    for net in protect:
        arguments += ["--protect", net]
    started = time.monotonic()
    code = children.run("export", *arguments, log=folder / "export.log")
    text = (folder / "export.log").read_text(errors="replace")
    refused = re.search(r"pdnaugment: error: (.*)", text)
    if code == children.REFUSED or refused:
        raise InputError(refused[1] if refused else f"the exporter refused {odb_path}")
    if code != 0:
        raise session.SessionError(f"the snapshot export of {odb_path} failed (exit {code}); see {folder / 'export.log'}")
    log(f"snapshot of {Path(odb_path).name} in {time.monotonic() - started:.0f} s")
    return Snapshot.load(folder)


def _check_snapshot(snapshot, run):
    """The input must be a routed ASAP7 block whose named nets exist."""
    names = {layer.name for layer in snapshot.layers}
    if not names <= KIT_LAYERS or not {"M1", "M2", "M5", "M6"} <= names:
        raise InputError(f"the database's technology is not ASAP7 (routing layers {', '.join(sorted(names))})")
    if not (snapshot.shapes[:, 6] == 0).any():
        raise InputError(f"{run.odb} has no routed signal wire")
    for net in (run.supply["power"], run.supply["ground"], *run.protect["nets"]):
        if net not in snapshot.net_id:
            raise InputError(f"the net {net} of the run file is not in {run.odb}")
    kinds = {snapshot.net_type[snapshot.net_id[run.supply["power"]]], snapshot.net_type[snapshot.net_id[run.supply["ground"]]]}
    if kinds != {"POWER", "GROUND"}:
        raise InputError(f"{run.supply['power']} and {run.supply['ground']} are not the block's power and ground nets")


def _check_inputs(run, folder, log):
    """Every check of the input, in a scratch folder; returns the snapshot."""
    snapshot = _snapshot(run.odb, Path(folder) / "snapshot", _protected(run), log)
    _check_snapshot(snapshot, run)
    for mode in _modes(run):
        currents.check_activity(mode)
    timing.check_spef(run.odb, run.spef, run.liberty["typical"], folder)
    macros = set(snapshot.inst_master[snapshot.inst_macro].tolist())
    if missing := sorted(macros - run.memory.keys()):
        raise InputError(f"the memory-current file has no row for the macro masters {', '.join(missing)}")
    log("input checks passed")
    return snapshot


def _start(run_path, log, reference=True, check=None):
    """Read the run file, check the input and time it in a scratch folder, then make the output folder.

    The reference timing belongs to the checks, since a mode whose SDC lacks the derates is refused. check(run,
    snapshot, scratch), when given, checks further inputs before the reference timing.
    """
    run = runfile.load(run_path)
    scratch = Path(tempfile.mkdtemp(prefix="pdnaugment-"))
    try:
        try:
            snapshot = _check_inputs(run, scratch, log)
            if check is not None:
                check(run, snapshot, scratch)
            found = _reference(run, scratch, _modes(run), log) if reference else None
        except (session.InputError, currents.InputError) as error:
            raise InputError(str(error)) from None
        work = run.output / "work"
        if work.exists():
            shutil.rmtree(work)
        run.output.mkdir(parents=True, exist_ok=True)
        shutil.move(str(scratch), str(work))
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    log.attach(run.output / "run.log")
    log(f"pdnaugment {__version__} on {run.odb}")
    if found is not None:
        # the sessions wrote absolute paths under the scratch folder
        prepared = _moved(found[0], scratch, work)
        found = (prepared, *found[1:])
    return run, work, Snapshot.load(work / "snapshot"), found


def _moved(value, old, new):
    """value with every path under old moved under new."""
    if isinstance(value, (str, Path)):
        text = str(value)
        return type(value)(text.replace(str(old), str(new), 1)) if text.startswith(str(old)) else value
    if isinstance(value, dict):
        return {key: _moved(item, old, new) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return type(value)(_moved(item, old, new) for item in value)
    return value


# model of the start

class Model:
    """The supply networks, the scenario currents and the instance masks of one database."""

    def __init__(self, run, snapshot, powers, log):
        self.run = run
        self.snapshot = snapshot
        self.info = snapshot.info
        arrays = {"shapes": snapshot.shapes, "supply_vias": snapshot.supply_vias, "inst_name": snapshot.inst_name,
                  "inst_box": snapshot.inst_box, "inst_macro": snapshot.inst_macro, "inst_master": snapshot.inst_master,
                  "cut_shapes": snapshot.cut_shapes}
        self.networks = network.build_supplies(self.info, arrays, run.supply["power"], run.supply["ground"])
        # Once a net has M7 metal, the judge's solver takes M7 as its top layer, so the selection starts from that view.
        top = max((snapshot.layer(name).level for name in run.layers["allowed"]), default=0)
        self.selection_networks = network.build_supplies(self.info, arrays, run.supply["power"], run.supply["ground"],
                                                         top_level=top) if top == 7 else self.networks
        for net in self.networks.values():
            log(f"network {net.net}: {net.summary()}")
        memory = {master: {case: value / 1e3 for case, value in row.items()} for master, row in run.memory.items()}
        by_scenario = currents.scenarios(powers, memory, run.supply["nominal_v"])
        loads = np.array([not NOT_LOADS.match(str(master)) for master in snapshot.inst_master])
        names = [str(name) for name in snapshot.inst_name]
        known = set(names)
        for scenario, values in by_scenario.items():
            by_scenario[scenario] = {name: amps for name, amps in values.items() if name in known}
        self.scenarios, matrix = solver.scenario_currents(by_scenario, names)
        matrix[~loads] = 0.0
        self.currents = matrix
        self.macro = snapshot.inst_macro.astype(bool)
        self.standard = loads & ~self.macro
        self.counted = solver.default_counted(self.currents, self.macro) & loads
        self.names = np.array(names)

    def solve(self, networks=None):
        return solver.solve(networks or self.networks, self.currents, self.scenarios, self.counted, self.standard)


def _figures(solution, budget_v):
    """{scenario: worst drops per net and instance drop in mV, and the cells over budget}."""
    found = {}
    for column, scenario in enumerate(solution.scenarios):
        entry = {}
        for net, drops in solution.net_drop.items():
            values = np.where(solution.counted, drops[:, column], -np.inf)
            entry[f"worst_{net}_mv"] = round(1e3 * float(np.nanmax(values)), 3)
        total = np.where(solution.standard, solution.drop[:, column], -np.inf)
        entry["worst_instance_mv"] = round(1e3 * float(np.nanmax(total)), 3)
        entry["cells_over_budget"] = int((np.nan_to_num(total, nan=0.0, neginf=0.0) > budget_v).sum())
        found[scenario] = entry
    return found


def _reference(run, work, modes, log):
    """Extraction, timing and power of the input with no edits."""
    root = Path.cwd()
    prepared = currents.prepare(run.odb, modes, [str(path) for path in run.liberty["typical"]], list(run.memory),
                                work / "power", root)
    started = time.monotonic()
    spef, timings, powers = timing.retime(run.odb, modes, _libraries(run), prepared, work / "reference", root,
                                          guard_ns=run.timing["guard_ns"], jobs=6, cores=CORES,
                                          per_check=timing.REFERENCE_TRACE)
    log(f"reference extraction, timing and power of the input in {time.monotonic() - started:.0f} s")
    timing.check_derates(timings, run.timing["derate_pct"])
    return prepared, timings, powers


def _couple(snapshot, offered):
    """Add to each candidate's neighbours the signal nets that its straps pass over or under on the three layers
    above and below, weighed by one over the distance in layers, or that run within two tracks on its own layer.
    Extraction couples all of them, not only the adjacent tracks: on the full router, M7 straps raised the
    capacitance of M4 clock wires under them."""
    from .occupancy import BoxIndex

    signal = snapshot.shapes[(snapshot.shapes[:, 6] == 0) & (snapshot.shapes[:, 0] >= 0)]
    by_level = {}
    for candidate in offered:
        for strap in candidate.straps:
            by_level.setdefault(snapshot.layer(strap.layer).level, []).append((candidate, strap.box))
    for level, entries in by_level.items():
        queries = np.array([box for _, box in entries], np.int64)
        for other in range(level - 3, level + 4):
            shapes = signal[signal[:, 1] == other]
            if not len(shapes):
                continue
            # extraction couples a wire to metal up to three layers away, less the further it lies
            weight = 1.0 / max(1, abs(other - level))
            reach = 2 * snapshot.layer(level).pitch if other == level else max(1, snapshot.layer(level).pitch // 2)
            first, second = BoxIndex(shapes[:, 2:6]).near(queries, reach)
            a, b = queries[first], shapes[second, 2:6]
            run = np.maximum(np.minimum(a[:, 2], b[:, 2]) - np.maximum(a[:, 0], b[:, 0]),
                             np.minimum(a[:, 3], b[:, 3]) - np.maximum(a[:, 1], b[:, 1]))
            for query, net, length in zip(first.tolist(), shapes[second, 0].tolist(), run.tolist()):
                candidate = entries[query][0]
                name = snapshot.net_name[net]
                candidate.neighbours[name] = candidate.neighbours.get(name, 0.0) + weight * max(length, 0) / snapshot.dbu


def _via_shapes(candidate, technology=()):
    """{via name: (cut layer, cut boxes, {"bottom": (layer, box), "top": (layer, box)})} with the origin at (0, 0),
    from the candidate's own via definitions and the snapshot's (technology holds the snapshot's ``vias``)."""
    from . import vias as via_rules

    used = {via.via for via in candidate.vias}
    shapes = {}
    for record in technology:
        if record["name"] not in used:
            continue
        shapes[record["name"]] = (record["cut"], [tuple(box) for box in record["cuts"]],
                                  {"bottom": (record["bottom"][0], tuple(record["bottom"][1])),
                                   "top": (record["top"][0], tuple(record["top"][1]))})
    for record in candidate.via_defs:
        definition = via_rules.from_record(record)
        shapes[definition.name] = (definition.cut, definition.cut_boxes((0, 0)),
                                   {"bottom": (definition.bottom, definition.metal((0, 0), "bottom")),
                                    "top": (definition.top, definition.metal((0, 0), "top"))})
    return shapes


def _moved_box(box, at):
    return (box[0] + at[0], box[1] + at[1], box[2] + at[0], box[3] + at[1])


def _own_cuts_apart(candidate, technology=()):
    """The candidate with every stack removed whose cuts come closer than the deck allows to another of its vias'
    cuts on the same cut layer (a stack to the rails under a strap crossing lands beside that crossing's own tie),
    or None when fewer than two tie points are left. A via whose definition is unknown drops its stack."""
    from . import vias as via_rules

    shapes = _via_shapes(candidate, technology)
    cuts, owners, boxes = [], [], []
    unknown = set()
    for number, via in enumerate(candidate.vias):
        if via.via not in shapes:
            unknown.add(tuple(via.at))
            continue
        cut, cut_boxes, _ = shapes[via.via]
        for box in cut_boxes:
            cuts.append(cut)
            owners.append(number)
            boxes.append(_moved_box(box, via.at))
    stacked = {}
    for via in candidate.vias:
        stacked[tuple(via.at)] = stacked.get(tuple(via.at), 0) + 1
    dropped = set(unknown)
    owners = np.array(owners, np.int64)
    boxes = np.array(boxes, float).reshape(-1, 4)
    cuts = np.array(cuts, object)
    for cut in set(cuts.tolist()):
        clearance = via_rules.DECK_CLEARANCE.get(cut, 0)
        members = np.flatnonzero(cuts == cut)
        if not clearance or len(members) < 2:
            continue
        a, b = np.triu_indices(len(members), 1)
        a, b = members[a], members[b]
        gap = np.hypot(np.maximum(0, np.maximum(boxes[b, 0] - boxes[a, 2], boxes[a, 0] - boxes[b, 2])),
                       np.maximum(0, np.maximum(boxes[b, 1] - boxes[a, 3], boxes[a, 1] - boxes[b, 3])))
        close = (gap < clearance) & (owners[a] != owners[b])
        for one, two in zip(owners[a[close]].tolist(), owners[b[close]].tolist()):
            at_one, at_two = tuple(candidate.vias[one].at), tuple(candidate.vias[two].at)
            dropped.add(at_one if stacked[at_one] >= stacked[at_two] else at_two)
    return _without(candidate, dropped)


def _without(candidate, dropped):
    """The candidate without its vias at the dropped points, or None when fewer than two tie points are left."""
    if not dropped:
        return candidate
    kept = [via for via in candidate.vias if tuple(via.at) not in dropped]
    if len({tuple(via.at) for via in kept}) < 2:
        return None
    candidate.vias = kept
    return candidate


def _pads_inside(candidate, technology=()):
    """The candidate with every stack removed whose metal on one of its straps' layers overlaps that strap without
    lying inside it (the merged shape would bend, which the deck forbids on M5, as a via's long pad past a strap's
    end does), or None when fewer than two tie points are left. A technology via is measured from the snapshot's
    definition (technology holds the snapshot's ``vias``), and a via whose definition is unknown drops its stack."""
    shapes = _via_shapes(candidate, technology)
    dropped = set()
    for via in candidate.vias:
        if via.via not in shapes:
            dropped.add(tuple(via.at))
            continue
        for layer, relative in shapes[via.via][2].values():
            pad = _moved_box(relative, via.at)
            for strap in candidate.straps:
                box = strap.box
                if strap.layer != layer or not (pad[0] < box[2] and box[0] < pad[2] and pad[1] < box[3] and box[1] < pad[3]):
                    continue
                if not (box[0] <= pad[0] and pad[2] <= box[2] and box[1] <= pad[1] and pad[3] <= box[3]):
                    dropped.add(tuple(via.at))
    return _without(candidate, dropped)


def _guard_slack(run, snapshot, reference):
    """{net: slack in ns} as the selection guards it: the input's worst setup slack, and -1 for every clock and
    protected net and every net on the paths that re-timing compares."""
    slack = _slack(reference)
    # Coupling to a clock or protected net moves clock arrival, which the guard cannot weigh, and the nets on the
    # paths that re-timing compares (each check's endpoints under the guard over its own worst) need the same care.
    slack.update({net["name"]: -1.0 for net in snapshot.nets if net.get("protected") or net["type"] == "CLOCK"})
    slack.update({net: -1.0 for net in _compared_nets(reference, run.timing["guard_ns"])})
    slack.update({net: -1.0 for net in _spent_nets(snapshot, reference)})
    return slack


def _slack(timings):
    """{net: worst setup slack in ns over every mode and corner}."""
    worst = {}
    for timed in timings.values():
        for net, (late, _) in timed.nets.items():
            if late is not None:
                worst[net] = min(late, worst.get(net, late))
    return worst


# Coupling raised a clock net's capacitance by 0.27 fF per counted um on the full router (judged extraction of the
# output of commit 47a44db against the start), and a clock driver is taken to slow by at most 2 ps per fF at the
# slow corner, so a counted um costs the clock net's sinks at most about 0.6 ps.
CLOCK_NS_PER_UM = 0.0006
CLOCK_BUDGET_CAP_UM = 20.0


def _plain(name):
    """An instance name as the timer prints it: the database escapes brackets, the timer's pin names do not."""
    return name.replace("\\", "")


def _clock_budgets(snapshot, reference, base_um, ns_per_um=CLOCK_NS_PER_UM, cap_um=CLOCK_BUDGET_CAP_UM,
                   fall_ns=timing.POSITIVE_FALL_NS):
    """{clock net: coupling budget in um} for the clock nets whose sinks have slack to spare.

    Coupling on a clock net delays the clock of every cell that it reaches. That costs setup slack on the paths the
    cells launch and hold or removal slack on the paths they capture, unless the other end of the path hangs on the
    same net. A net's margin is the worst of these slacks over every mode and corner. What it has over fall_ns buys
    coupled length at ns_per_um, up to cap_um, and a net with less gets none, since the timing bar counts an endpoint
    that newly fails and a WNS or TNS that falls however small the fall. On the scratchpad, 1 um kept on the nets above
    failing hold endpoints cost 0.05 ps of hold WNS, and on the tree of a bank whose read path had 0.01 ps of setup
    slack it made that endpoint fail by 0.013 ps; neither lost the picosecond that traces a path, so no revert found a
    culprit. base_um is the budget of the nets left out of the result."""
    late = {}
    for timed in reference.values():
        for net, (slack, _) in timed.nets.items():
            if slack is not None:
                late[net] = min(slack, late.get(net, slack))
    captured = {}
    for timed in reference.values():
        for (kind, pin), end in timed.endpoints.items():
            if timing.KINDS[kind] == "min" and "/" in pin:
                captured.setdefault(_plain(pin.rsplit("/", 1)[0]), []).append((end.slack_ns, _plain(end.start.rsplit("/", 1)[0])))
    budgets = {}
    for net in snapshot.nets:
        sinks = net.get("sinks") or []
        if net["type"] != "CLOCK" or not sinks:
            continue
        members = {_plain(inst) for inst, _ in sinks}
        margin = min([late[output] for _, outputs in sinks for output in outputs if output in late]
                     + [slack for inst in members for slack, start in captured.get(inst, ()) if start not in members],
                     default=None)
        if margin is not None:
            budgets[net["name"]] = max(0.0, min(cap_um, (margin - fall_ns) / ns_per_um))
    return budgets


def _spent_nets(snapshot, reference, fall_ns=timing.POSITIVE_FALL_NS):
    """The signal nets with no more than fall_ns of margin in some mode and corner: the setup or hold slack at
    their driver, or the slew slack of their pins within 30 ps of the limit. They are guarded and get no coupling
    budget. The timing bar counts a WNS that falls however small the fall and a pin that newly violates, and on the
    scratchpad 1 um of coupling moved each: the worst setup endpoint lost 0.016 ps, a net whose pins had 0.064 ps of
    slew slack at the typical corner got three violators, and the extractor lowered the capacitance of a data net
    on a failing hold path when metal was added beside it (3.873 to 3.864 fF), so that the path sped up by 0.12 ps.
    None of these lost the picosecond that traces a path."""
    clocks = {net["name"] for net in snapshot.nets if net["type"] == "CLOCK"}
    spent = set()
    for timed in reference.values():
        for net, slacks in timed.nets.items():
            if any(slack is not None and slack <= fall_ns for slack in slacks):
                spent.add(net)
        spent |= {net for net, slack in timed.near.items() if slack <= fall_ns}
    return spent - clocks


def _budgets(snapshot, reference, base_um):
    """{net: coupling budget in um} that differ from base_um: the clock nets' and none for the spent nets."""
    return _clock_budgets(snapshot, reference, base_um) | {net: 0.0 for net in _spent_nets(snapshot, reference)}


def _compared_nets(reference, guard_ns):
    """The nets on the traced paths of every late-check reference endpoint under the guard over its check's worst
    slack (the endpoints that re-timing would count as worse if they lost slack), and the nets of pins within 30 ps
    of their slew limit."""
    nets = set()
    for timed in reference.values():
        nets |= set(timed.near)
        bars = {kind: timing.guard_bar(timed, kind, guard_ns) for kind in timing.KINDS}
        for (kind, pin), end in timed.endpoints.items():
            # Added metal only slows a data net, which helps its hold and removal checks.
            if timing.KINDS[kind] == "max" and end.slack_ns < bars[kind]:
                nets |= set(timed.paths.get((timing.KINDS[kind], pin), []))
    return nets


def _moved_references(comparison, timings, reference):
    """{clock: reference pins} of the clocks whose reference register moved under a failing port check.

    Port budgets count from the clock arrival at the register nearest the mean arrival (the delays' -reference_pin
    in the timing sessions' written constraints). Coupling on a clock's tree moves the mean, and with it every port
    path of that clock, which no traced path shows. A worse endpoint of a failing check that is a port, or whose
    path starts at one, counts where its clock's reference pin in that mode and corner is not the reference's. The
    pins are the reference's and the state's."""
    failing = {(mode, corner, re.sub(r"_(new_failures|wns_ns|tns_ns|failing|worst_ns)$", "", figure))
               for mode, corner, figure, _, _, bad in comparison.figures if bad}
    moved = {}
    for one in comparison.worse:
        if (one.mode, one.corner, one.kind) not in failing:
            continue
        end = timings[one.mode, one.corner].endpoints.get((one.kind, one.pin))
        if one.kind.startswith("output_"):
            port = one.pin
        elif end is not None and "/" not in end.start:
            port = end.start
        else:
            continue
        before = reference[one.mode, one.corner].references.get(port, {})
        for clock, pin in timings[one.mode, one.corner].references.get(port, {}).items():
            if pin != before.get(clock):
                moved.setdefault(clock, set()).update(each for each in (pin, before.get(clock)) if each)
    return moved


def _clock_tree(snapshot, pins):
    """The clock nets of the tree that clocks the instances of pins: the net that reaches the most registers
    among those that reach one of the instances, and every clock net that reaches one of its registers. None
    where no clock net reaches them."""
    instances = {_plain(pin.rsplit("/", 1)[0]) for pin in pins}
    reached = {net["name"]: {_plain(inst) for inst, _ in net.get("sinks") or []}
               for net in snapshot.nets if net["type"] == "CLOCK"}
    above = [name for name, members in reached.items() if members & instances]
    if not above:
        return None
    root = reached[max(above, key=lambda name: (len(reached[name]), name))]
    return {name for name, members in reached.items() if members & root}


def _port_clock_nets(comparison, timings, reference, snapshot, log=None):
    """{clock: the nets of its tree} for each clock whose reference register moved under a failing port check
    (see _moved_references). A clock whose reference register no clock net of the snapshot reaches takes every
    clock net."""
    found = {}
    for clock, pins in sorted(_moved_references(comparison, timings, reference).items()):
        tree = _clock_tree(snapshot, pins)
        if tree is None:
            tree = {net["name"] for net in snapshot.nets if net["type"] == "CLOCK"}
            if log:
                log(f"no clock net of the snapshot reaches {', '.join(sorted(pins))}, the reference of {clock}, so "
                    f"every clock net counts as its tree")
        found[clock] = tree
    return found


def _culprits(comparison, timings, reference, snapshot, selection, chosen, log, among=None):
    """(culprits, traced nets, port clock nets) of a state whose timing failed: the chosen candidates beside the
    traced nets, by their straps, reroutes or rerouted wiring, and where a port check failed because a clock's
    reference register moved, the candidates that go so that the nets of that clock's tree meet their halved
    budgets. With among, only those candidate ids may be culprits."""
    nets = _traced_nets(comparison, timings, reference)
    trees = _port_clock_nets(comparison, timings, reference, snapshot, log)
    ported = set().union(*trees.values()) - nets
    culprits = [candidate.id for candidate in chosen if among is None or candidate.id in among
                if nets & (set(candidate.neighbours) | set(candidate.rips) | set(candidate.beside))]
    if slewed := _slewed_nets(comparison, timings, reference) - nets:
        # A slew comes from the net's load, not from a path's slack: the nets' budgets are halved and the chosen
        # metal trimmed to them, most coupled first, or where none is over, every candidate beside them goes.
        selection.tighten(slewed)
        trimmed = selection.over_budget(slewed, culprits, among)
        if not trimmed:
            trimmed = sorted(candidate.id for candidate in chosen if among is None or candidate.id in among
                             if candidate.id not in set(culprits)
                             if slewed & (set(candidate.neighbours) | set(candidate.rips) | set(candidate.beside)))
        log(f"slew limits: {len(slewed)} nets near the limit lost slew slack and get half their coupling budgets, "
            f"and {len(trimmed)} candidates go")
        culprits += trimmed
    if ported:
        # the clock nets' budgets are halved, and the chosen metal is trimmed to them, most coupled first
        selection.tighten(ported)
        trimmed = selection.over_budget(ported, culprits, among)
        log(f"port checks moved with the clock arrival that their budgets count from, at the reference register of "
            f"{', '.join(sorted(trees))}: {len(ported)} clock nets of their trees get half their coupling budgets, "
            f"and {len(trimmed)} candidates go to meet them")
        culprits += trimmed
    return culprits, nets, ported


def _trial(run, work, snapshot, selection, accepted, wiring, prepared, reference, slack, proved, causes,
           accepted_round, log, expired, stands=False):
    """Try the candidates that the slack guard or a coupling budget refused on the timing trade-offs' proof states,
    on top of the accepted state, and let re-timing decide.

    accepted are the accepted state's candidates and accepted_round its (round, stop). A trial round writes and
    times the state, which is kept if its timing holds; otherwise the trial candidates beside the worse paths are
    reverted and the rest timed again, for at most [limits] trial_rounds rounds. A trial that is not kept leaves
    the selection on the accepted state, with the coupling budgets that it had there, and only its reverts stay.
    The reverts join causes. With stands, the accepted state is an earlier
    run's kept state on which its stop stands, and no trial is made. Returns (figures entry, (candidates, folder) of
    a kept trial state or None, the safety stop's record or None)."""
    entry = _trial_entry()
    if not run.timing["trial"]:
        entry["outcome"] = "off"
        log("trial: [timing] trial is false, so no refused candidate is tried")
        return entry, None, None
    if stands:
        entry["outcome"] = "stands"
        log("trial: the earlier run's stop and trial stand on its kept state, so no refused candidate is tried")
        return entry, None, None
    groups = [proof.group for proof in proved if proof.verdict == "timing"]
    keys = selection.trial_candidates(proved)
    entry.update(groups=groups, offered=len(keys))
    if not keys:
        log(f"trial: no candidate to try, with {len(groups)} timing trade-offs")
        return entry, None, None
    kind = {}
    for proof in proved:
        for key, value in proof.kind_of.items():
            kind.setdefault(key, value)
    entry.update(guard=sum(kind[key] == "guard" for key in keys), coupling=sum(kind[key] == "coupling" for key in keys))
    log(f"trial: {len(keys)} candidates of {len(groups)} timing trade-offs, {entry['guard']} refused by the slack "
        f"guard and {entry['coupling']} over a coupling budget, are tried on the accepted state")
    budgets = selection.hold_budgets()
    held = selection.try_refused(keys)
    trying = list(keys)
    budget_v = run.block_budget_mv / 1e3
    for number in range(1, run.limits["trial_rounds"] + 1):
        if expired():
            selection.withdraw(trying, held)
            selection.restore_budgets(budgets)
            entry["outcome"] = "stopped"
            return entry, None, _safety_stop(run, log, number, "trial")
        folder = work / f"trial{number}"
        folder.mkdir(parents=True, exist_ok=True)
        chosen = list(accepted) + [selection.candidates[key] for key in trying]
        decisions = selection.decisions(*accepted_round, [candidate.id for candidate in chosen])
        change_path = _change_list(run, snapshot, chosen, folder / "changes.jsonl", wiring, decisions)
        odb_path = _apply(run, change_path, folder, log)
        _, timings, _ = timing.retime(odb_path, _modes(run), _libraries(run), prepared, folder / "retime", Path.cwd(),
                                      reference=reference, guard_ns=run.timing["guard_ns"], jobs=6, cores=CORES)
        comparison = timing.compare(timings, reference, run.timing["guard_ns"])
        record = {"trial": True, "round": number, "candidates": len(trying),
                  "model": _figures(selection.solution, budget_v), "worse_endpoints": len(comparison.worse),
                  "worse_figures": [list(row) for row in comparison.figures if row[5]], "reverted": []}
        entry["rounds"].append(record)
        head = f"trial round {number}: {len(trying)} candidates, {len(comparison.worse)} worse endpoints"
        if comparison.holds:
            entry.update(outcome="kept", kept=len(trying))
            log(f"{head}; timing holds, so the trial state is kept")
            return entry, (chosen, folder), None
        culprits, nets, ported = _culprits(comparison, timings, reference, snapshot, selection, chosen, log,
                                           among=set(trying))
        selection.tighten(nets)
        if not culprits:
            log(f"{head}; no trial candidate lies beside a worse path, so the accepted state stands")
            break
        record["reverted"] = sorted(culprits)
        causes.append(record)
        selection.remove(culprits, "timing")
        selection.set_slack({**slack, **{net: -1.0 for net in nets | ported}})
        trying = [key for key in trying if key not in set(culprits)]
        if number == run.limits["trial_rounds"] or not trying:
            log(f"{head}; {len(culprits)} beside the worse paths are reverted, and the accepted state stands")
            break
        log(f"{head}; {len(culprits)} beside the worse paths are reverted, and the rest is timed again")
    selection.withdraw(trying, held)
    selection.restore_budgets(budgets)
    entry["outcome"] = "not_kept"
    return entry, None, None


def _trial_entry():
    return {"outcome": "none", "groups": [], "offered": 0, "guard": 0, "coupling": 0, "kept": 0, "rounds": []}


def _record_decisions(path, selection, kept):
    """Write the reverts of a trial that was not kept into the decisions of a change list whose state (kept) stands.
    The budgets that the trial halved are not written, since reapply would select with them."""
    listed = changes.read(path)
    decisions = dict(listed.header["decisions"])
    decisions["reverted"] = selection.decisions(decisions["round"], decisions["stop"], kept)["reverted"]
    changes.write(path, dict(listed.header, decisions=decisions), listed.via_defs, listed.records)


def _failing_checks(comparison):
    return {(mode, corner, re.sub(r"_(new_failures|wns_ns|tns_ns|failing|worst_ns|violators)$", "", figure))
            for mode, corner, figure, _, _, bad in comparison.figures if bad}


def _traced_nets(comparison, timings, reference):
    """Nets on the paths of the endpoints that got worse in a check whose figure failed, and of every endpoint of
    such a check that fails and newly fails or lost slack (such as a hold endpoint that crossed zero by a tenth of a
    picosecond)."""
    failing = _failing_checks(comparison)
    nets = {net for one in comparison.worse if (one.mode, one.corner, one.kind) in failing for net in one.nets}
    for mode, corner, kind in failing:
        if kind not in timing.KINDS:
            continue
        side = timing.KINDS[kind]
        state, known = timings[mode, corner], reference[mode, corner]
        for (end_kind, pin), end in state.endpoints.items():
            before = known.endpoints.get((end_kind, pin))
            if end_kind == kind and end.slack_ns < 0 and (before is None or before.slack_ns >= 0 or end.slack_ns < before.slack_ns):
                nets |= set(state.paths.get((side, pin), []))
    return nets


def _slewed_nets(comparison, timings, reference):
    """Nets near the slew limit whose slew slack fell, in a mode and corner whose slew figure failed; a new
    violator's net is among them."""
    nets = set()
    for mode, corner, kind in _failing_checks(comparison):
        if kind == "max_slew":
            state, known = timings[mode, corner], reference[mode, corner]
            nets |= {net for net, slack in state.near.items() if slack < known.near.get(net, math.inf)}
            # a net whose worst pin stood can still have a pin that newly violates
            new = state.limits.get("max_slew", {}).keys() - known.limits.get("max_slew", {}).keys()
            nets |= {state.near_pins[pin] for pin in new if pin in state.near_pins}
    return nets


def _write_hotspots(run, model, solution, folder, refusals=(), proofs=(), stopped=None):
    budget_v = run.block_budget_mv / 1e3
    found = hotspots.find(solution, model.networks, model.snapshot.inst_box, model.names, budget_v, budget_v,
                          model.snapshot.dbu, refusals=refusals, proofs=proofs,
                          halos=[tuple(macro["halo"]) for macro in model.snapshot.macros],
                          layer_level={layer.name: layer.level for layer in model.snapshot.layers})
    hotspots.write_csv(folder / "hotspots.csv", found, model.snapshot.inst_box, model.names, budget_v, model.snapshot.dbu)
    hotspots.write_report(folder / "hotspots.rpt", found, model.snapshot.inst_box, model.names, budget_v, budget_v,
                          model.snapshot.dbu, proofs, stopped=stopped and stopped["text"])
    return found


# commands

def _correlate(model, solution, judged, log):
    """The tool's currents and voltages against signoff's on the same database: {scenario: errors}, and the margin.

    judged is {scenario: signoff output folder}. The current error is the sum over standard cells of the
    difference in current over the sum of the judge's; the voltage error, per net, the largest difference at any
    standard cell over the judge's worst drop on that net.
    """
    found, index = {}, {name: number for number, name in enumerate(model.names)}
    nominal = model.run.supply["nominal_v"]
    for scenario, folder in judged.items():
        if scenario not in solution.scenarios:
            raise InputError(f"--judge names {scenario}, which is not a scenario of the run")
        column = solution.scenarios.index(scenario)
        folder = Path(folder)
        table = folder / "power" / "instances.tsv"
        if not table.is_file():
            raise InputError(f"no power/instances.tsv in {folder}")
        theirs, ours = 0.0, 0.0
        for line in table.read_text().splitlines()[1:]:
            words = line.split("\t")
            name = words[0].replace("\\", "")
            number = index.get(name)
            if number is None or not model.standard[number]:
                continue
            amps = float(words[5]) / nominal
            theirs += amps
            ours += abs(model.currents[number, column] - amps)
        entry = {"current_error": ours / theirs if theirs else float("inf")}
        for net, drops in solution.net_drop.items():
            path = folder / "ir" / f"{net}.voltage.csv"
            if not path.is_file():
                raise InputError(f"no ir/{net}.voltage.csv in {folder}")
            power = net == model.run.supply["power"]
            worst, error = 0.0, 0.0
            with open(path) as stream:
                rows = list(csv.DictReader(stream))
            for row in rows:
                number = index.get(row["Instance"].replace("\\", ""))
                if number is None or not model.standard[number]:
                    continue
                drop = nominal - float(row["Voltage"]) if power else float(row["Voltage"])
                worst = max(worst, drop)
                error = max(error, abs(drops[number, column] - drop))
            entry[f"{net}_worst_mv"] = round(1e3 * worst, 3)
            entry[f"{net}_voltage_error"] = error / worst if worst else float("inf")
        found[scenario] = entry
        log(f"correlation {scenario}: {entry}")
    share = max((value for entry in found.values() for key, value in entry.items() if key.endswith("_error")), default=0.0)
    margin_mv = max(1.0, share * model.run.block_budget_mv)
    return found, round(margin_mv, 2)


def analyse(run_path, judged=None):
    """Drops and hot spots of the input, with no edits; with judged runs, the model margin as well."""
    log = Log()
    run, work, snapshot, (_, timings, powers) = _start(run_path, log)
    model = Model(run, snapshot, powers, log)
    solution = model.solve()
    figures = {"input": _figures(solution, run.block_budget_mv / 1e3)}
    if judged:
        figures["correlation"], figures["margin_mv"] = _correlate(model, solution, judged, log)
        log(f"model margin {figures['margin_mv']} mV")
    found = _write_hotspots(run, model, solution, run.output)
    (run.output / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    log(f"{len(found)} hot spots; figures in {run.output / 'figures.json'}")
    return 0


def _apply(run, change_path, folder, log):
    """Write the input with a change list applied into folder/augmented.odb and .def."""
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    code = children.run("apply", run.odb, change_path, folder, "--run", run.path, log=folder / "apply.log")
    text = (folder / "apply.log").read_text(errors="replace")
    if refused := re.search(r"pdnaugment: error: (.*)", text):
        raise InputError(refused[1])
    if code != 0:
        raise session.SessionError(f"applying {change_path} failed (exit {code}); see {folder / 'apply.log'}")
    log(f"applied {Path(change_path).name} in {time.monotonic() - started:.0f} s")
    return folder / "augmented.odb"


def _change_list(run, snapshot, chosen, path, wiring=None, decisions=None):
    head = changes.header(snapshot.dbu, run.odb, _lefs_of(run, snapshot), run.path, run.block_budget_mv,
                          snapshot.info.get("design"), snapshot.die, decisions)
    ids = {candidate.id for candidate in chosen}
    records = wiring.records(ids) if wiring is not None else []
    via_defs, records = changes.candidate_records(chosen, reroutes=records,
                                                  reroute_vias=wiring.via_defs if wiring is not None else ())
    changes.write(path, head, via_defs, records)
    return path


class Reroutes:
    """The reroutes that stand: each rerouted net's owner, new wiring, metal and cuts, and what a revert leaves
    to route again or to check."""

    def __init__(self, snapshot):
        self.snapshot = snapshot
        self.kept = {}  # net: {"owner", "wiring", "shapes", "cuts"}
        self.via_defs = []
        self.check = []  # restored nets, for the next checker
        self.input_metal = {}

    def records(self, ids):
        return [{"net": net, "candidate": entry["owner"], "wiring": entry["wiring"]}
                for net, entry in self.kept.items() if entry["owner"] in ids]

    def metal_of(self, net):
        """The net's wiring in the input, as metal rows."""
        if net not in self.input_metal:
            shapes = self.snapshot.shapes
            rows = shapes[(shapes[:, 0] == self.snapshot.net_id[net]) & (shapes[:, 6] == 0)][:, 1:6]
            self.input_metal[net] = [tuple(int(value) for value in row) for row in rows]
        return self.input_metal[net]

    def keep(self, outcome):
        for net, steps in outcome.wiring.items():
            self.kept[net] = {"owner": outcome.owner[net], "wiring": steps, "shapes": outcome.shapes.get(net, []),
                              "cuts": outcome.cuts.get(net, [])}
        for record in outcome.via_defs:
            if all(existing["name"] != record["name"] for existing in self.via_defs):
                self.via_defs.append(record)

    def revert(self, culprits, chosen, log):
        """Take the reroutes of reverted candidates back and restore their nets' input wiring, as the
        specification's "Restoring wiring after a revert" asks; returns the Restoration."""
        ripped = {net for candidate in chosen if candidate.id in set(culprits) for net in candidate.rips}
        restoration = reroute.restore(culprits, chosen, {net: (entry["owner"], entry["shapes"])
                                                         for net, entry in self.kept.items()},
                                      {net: self.metal_of(net) for net in ripped},
                                      {candidate.id: candidate.shapes for candidate in chosen}, self.snapshot, log=log)
        gone = set(culprits) | set(restoration.reverted)
        for net in [net for net, entry in self.kept.items() if entry["owner"] in gone]:
            del self.kept[net]
        for net in restoration.reroute:
            self.kept.pop(net, None)
        self.check = sorted(set(self.check) | set(restoration.restored))
        log(f"revert: {len(restoration.restored)} nets back on their input wiring, {len(restoration.reroute)} "
            f"reroutes to route again, {len(restoration.reverted)} candidates reverted with them")
        return restoration


def _reroute(run, snapshot, selection, by_id, chosen, wiring, guarded, lefs, folder, log):
    """Route the nets that the chosen candidates rip and no standing reroute covers yet, drop the candidates
    whose nets fail, and keep the rest; returns the chosen candidates that stand and the round's figures (None
    when nothing was routed or checked)."""
    proxies = []
    for candidate in chosen:
        new = [net for net in candidate.rips if net not in wiring.kept]
        if new:
            proxies.append(replace(candidate, rips=new))
    if not proxies and not wiring.check:
        return chosen, None
    change_path = _change_list(run, snapshot, chosen, folder / "unrouted.jsonl", wiring)
    base = folder / "unrouted"
    odb_path = _apply(run, change_path, base, log)
    outcome = reroute.route(odb_path, proxies, guarded, folder / "reroute", threads=CORES, lefs=lefs, log=log,
                            check=wiring.check)
    figures = {"candidates": len(proxies), "nets": len(reroute.ripped_nets(proxies)), "calls": outcome.calls,
               "seconds": outcome.seconds, "failed": dict(outcome.failed), "dropped": list(outcome.dropped),
               "retries": len(outcome.retries), "rerouted": len(outcome.wiring), "checked": list(wiring.check)}
    log(f"reroutes: {figures['nets']} nets of {len(proxies)} candidates, {len(outcome.wiring)} routed, "
        f"{len(outcome.failed)} failed, {len(outcome.dropped)} candidates dropped, {outcome.calls} router sessions "
        f"({len(outcome.retries)} retried) in {outcome.seconds:.0f} s")
    drop = set(outcome.dropped)
    if drop:
        selection.remove(sorted(drop), "reroute")
    # a failed net stays failed: no later call takes another strap that rips it
    if failed := set(outcome.failed):
        barred = sorted(key for key, candidate in by_id.items() if key not in drop and failed & set(candidate.rips))
        selection.refuse(barred, "reroute")
    wiring.check = []
    chosen = [candidate for candidate in chosen if candidate.id not in drop]
    wiring.keep(outcome)
    # restored wiring with a marker: the candidates whose metal lies at the marker go as well, with their groups
    blocking = set()
    for rule, nets, layer, box in outcome.markers:
        if set(nets) & set(outcome.checked):
            for candidate in chosen:
                region = candidate.region or ()
                if region and region[0] <= box[2] and box[0] <= region[2] and region[1] <= box[3] and box[1] <= region[3]:
                    blocking.add(candidate.id)
    if blocking:
        blocking = reroute.group_of(chosen, blocking)
        restoration = wiring.revert(sorted(blocking), chosen, log)
        blocking |= set(restoration.reverted)
        selection.remove(sorted(blocking), "reroute")
        chosen = [candidate for candidate in chosen if candidate.id not in blocking]
        figures["dropped"] = sorted(drop | blocking)
    for candidate in chosen:
        if candidate.id in outcome.beside:
            candidate.beside = dict(outcome.beside[candidate.id])
    # candidates that would meet the new wiring conflict with its group
    standing = {candidate.id for candidate in chosen}
    members = {}
    for group in reroute.groups(chosen):
        for key in group:
            members[key] = group
    others = [candidate for key, candidate in by_id.items() if key not in standing]
    owner = {net: entry["owner"] for net, entry in wiring.kept.items()}
    pairs = reroute.conflicting(snapshot, others, {net: entry["shapes"] for net, entry in wiring.kept.items()},
                                {net: entry["cuts"] for net, entry in wiring.kept.items()}, owner, members)
    selection.add_conflicts(pairs)
    figures["conflicting"] = len(pairs)
    log(f"{len(pairs)} candidates meet the standing reroutes' wiring and now conflict with their groups")
    return chosen, figures


def _lefs_of(run, snapshot):
    """The LEF files the database was read with, found by name as the apply step finds them."""
    names = [snapshot.info["tech"], *snapshot.info.get("libs", [])]
    try:
        return changes.find_lefs(names, changes.default_lef_folders(run.odb))
    except changes.ChangeListError as error:
        raise InputError(str(error)) from None


def run(run_path):
    """The whole method: select, write, re-time, revert what slowed a path, and write the outputs."""
    log = Log()
    run, work, snapshot, (prepared, reference, powers) = _start(run_path, log)
    return _method(run, work, snapshot, prepared, reference, powers, log)


def _method(run, work, snapshot, prepared, reference, powers, log, earlier=None):
    """The rounds of selection and re-timing, and the outputs. earlier holds the kept records of an earlier change
    list (pdnaugment.keep.Kept), which stand from the start."""
    budget_v = run.block_budget_mv / 1e3
    modes = _modes(run)
    model = Model(run, snapshot, powers, log)
    start = model.solve()
    figures = {"input": _figures(start, budget_v), "rounds": []}
    log("input: " + json.dumps(figures["input"]))

    offered = candidates.generate(snapshot, layers=run.layers["allowed"], protect=_protected(run),
                                  guard_um=run.protect["guard_um"], keep_clear_over_pins=run.layers["keep_clear_over_pins"],
                                  limit=run.limits["candidates"])
    ripping = [candidate for candidate in offered if candidate.rips]
    if run.limits["ripped_nets"] == 0:
        offered = [candidate for candidate in offered if not candidate.rips]
        log(f"{len(ripping)} candidates need a reroute and are left out, since [limits] ripped_nets is 0")
    else:
        log(f"{len(ripping)} candidates need a reroute of {len({net for one in ripping for net in one.rips})} signal nets")
    if not offered:
        log("no legal candidate on the allowed layers")
    spaced = [_own_cuts_apart(candidate, snapshot.vias) for candidate in offered]
    spaced = [candidate and _pads_inside(candidate, snapshot.vias) for candidate in spaced]
    log(f"{sum(one is None for one in spaced)} candidates left with fewer than two ties once their own cuts are spaced "
        f"and their pads kept inside their straps")
    offered = [candidate for candidate in spaced if candidate is not None]
    _couple(snapshot, offered)
    if earlier is not None:
        offered = earlier.join(offered, log)
    pairs = candidates.conflicts(snapshot, offered)
    conflict = {}
    for first, second in pairs:
        conflict.setdefault(offered[first].id, set()).add(offered[second].id)
    log(f"{len(offered)} candidates, {len(pairs)} conflicting pairs")
    by_id = {candidate.id: candidate for candidate in offered}

    margin_v = run.supply["margin_mv"] / 1e3
    settings = select.Settings(budget_v=budget_v, target_v=budget_v - margin_v, guard_ns=run.timing["guard_ns"],
                               floor_v=run.limits["benefit_floor_mv"] / 1e3, batches=run.limits["batches"],
                               reviewed=run.limits["reviewed"], bulk_batch=256, graft=True, workers=CORES, relative=True,
                               ripped_nets=run.limits["ripped_nets"])
    slack = _guard_slack(run, snapshot, reference)
    # The wall clock only ever stops the run, and says so: every limit that shapes the result counts work.
    deadline = log.started + 60 * run.limits["minutes"]

    def expired():
        return time.monotonic() > deadline

    selection = select.Selection(model.selection_networks, offered, model.currents, model.scenarios, snapshot.inst_box,
                                 model.counted, model.standard, settings, slack=slack, conflicts=conflict, log=log,
                                 expired=expired)
    clock_budgets = _clock_budgets(snapshot, reference, settings.beside_um)
    spent = _spent_nets(snapshot, reference)
    selection.budgets.update(_budgets(snapshot, reference, settings.beside_um))
    if earlier is not None:
        log(f"reapply: {earlier.decided()}")
        for net, factor in earlier.tightened().items():
            selection.tighten([net], factor)
    selection.set_slack(slack)
    if earlier is not None:
        selection.preset(earlier.ids, *earlier.refused(), tried=earlier.tried)
        log("reapply: " + earlier.judge(selection.short_of(earlier.decisions) if earlier.decisions else []))
    clocks = sum(net["type"] == "CLOCK" for net in snapshot.nets)
    spare = [budget for budget in clock_budgets.values() if budget > 0]
    log(f"{len(spare)} of {clocks} clock nets have slack to spare at their sinks: coupling budgets of "
        f"{min(spare, default=0):.1f} to {max(spare, default=0):.1f} um; "
        f"{len(clock_budgets) - len(spare)} have no more than {timing.POSITIVE_FALL_NS * 1e3:g} ps and get none")
    log(f"{len(spent)} signal nets have no more than {timing.POSITIVE_FALL_NS * 1e3:g} ps of setup, hold or slew "
        f"margin somewhere and get no coupling budget")
    accepted, accepted_folder, accepted_round, result, stopped = [], None, None, None, None
    # the round figures behind each revert for timing, in the order of the reverts
    causes = []
    lefs = [str(path) for path in _lefs_of(run, snapshot).values()]
    wiring = Reroutes(snapshot)
    if earlier is not None:
        earlier.stand(wiring, selection, offered)
    last = run.limits["rounds"] + 1
    for number in range(1, last + 1):
        if expired():
            stopped = _safety_stop(run, log, number, "start")
            break
        if number == 1 and earlier is not None and earlier.stands:
            # the earlier run's stop stands on a kept state that is no worse than the one it stopped on
            result = select.Result(list(selection.chosen), selection.solution, selection.networks,
                                   list(selection.rounds), earlier.decisions["stop"], [], dict(selection.refused))
            log(f"round {number}: the kept state, on which the earlier run stopped, with no new selection")
        elif number < last:
            result = selection.run()
            if result.stop == "minutes":
                stopped = _safety_stop(run, log, number, "selection")
                break
        else:
            # the last reverts are timed once more as they stand, without a new selection
            result = select.Result(list(selection.chosen), selection.solution, selection.networks,
                                   list(selection.rounds), "reverted", result.proofs, dict(selection.refused))
            log(f"round {number}: the state after the last reverts, with no new selection")
        chosen = [by_id[key] for key in result.chosen]
        if earlier is not None:
            chosen = earlier.first(chosen)
        folder = work / f"round{number}"
        folder.mkdir(parents=True, exist_ok=True)
        try:
            chosen, routed = _reroute(run, snapshot, selection, by_id, chosen, wiring, set(selection.guarded), lefs,
                                      folder, log)
        except reroute.RerouteTimeout as error:
            stopped = _safety_stop(run, log, number, "reroutes", str(error))
            break
        if expired():
            stopped = _safety_stop(run, log, number, "reroutes")
            break
        if routed is not None:
            result = select.Result(list(selection.chosen), selection.solution, selection.networks, list(selection.rounds),
                                   result.stop, result.proofs, dict(selection.refused))
        decisions = selection.decisions(number, result.stop, [candidate.id for candidate in chosen])
        change_path = _change_list(run, snapshot, chosen, folder / "changes.jsonl", wiring, decisions)
        odb_path = _apply(run, change_path, folder, log)
        _, timings, _ = timing.retime(odb_path, modes, _libraries(run), prepared, folder / "retime", Path.cwd(),
                                      reference=reference, guard_ns=run.timing["guard_ns"], jobs=6, cores=CORES)
        comparison = timing.compare(timings, reference, run.timing["guard_ns"])
        entry = {"round": number, "candidates": len(chosen), "stop": result.stop,
                 "model": _figures(result.solution, budget_v), "worse_endpoints": len(comparison.worse),
                 "worse_figures": [list(row) for row in comparison.figures if row[5]],
                 "reroutes": routed or {}, "rerouted_nets": len(wiring.kept)}
        figures["rounds"].append(entry)
        log(f"round {number}: {len(chosen)} candidates, {len(comparison.worse)} worse endpoints")
        if comparison.holds:
            accepted, accepted_folder, accepted_round = chosen, folder, (number, result.stop)
            break
        culprits, nets, ported = _culprits(comparison, timings, reference, snapshot, selection, chosen, log)
        if culprits:
            # a reroute goes back with its stack, and every candidate of its group with it
            culprits = sorted(reroute.group_of(chosen, culprits))
            restoration = wiring.revert(culprits, chosen, log)
            culprits = sorted(set(culprits) | set(restoration.reverted))
        # Crossings within the budget can still add up along a path: the nets traced get half the budget.
        selection.tighten(nets)
        if not culprits or number == last:
            log("no chosen candidate lies beside a worse path; the state is not accepted" if not culprits else
                "the state after the last reverts is not accepted either")
            break
        causes.append(entry)
        selection.remove(culprits, "timing")
        selection.set_slack({**slack, **{net: -1.0 for net in nets | ported}})

    figures["trial"] = _trial_entry()
    if accepted_folder is not None and not stopped:
        # the earlier run's trial belongs to its stop, which stands when its kept state is accepted unchanged
        stands = earlier is not None and earlier.stands and accepted_round[0] == 1
        trying = run.timing["trial"] and not stands
        proved = proofs.prove(model, selection, ripping, reference, causes) if trying else []
        figures["trial"], tried, stopped = _trial(run, work, snapshot, selection, accepted, wiring, prepared,
                                                  reference, slack, proved, causes, accepted_round, log, expired,
                                                  stands)
        if stopped:
            accepted, accepted_folder = [], None
        elif tried is not None:
            accepted, accepted_folder = tried
            result = replace(result, chosen=list(selection.chosen), solution=selection.solution)

    if accepted_folder is None:
        log("the run stopped; the output is the input with no edits" if stopped else
            "no round kept timing; the output is the input with no edits")
        accepted_folder = _unchanged(run, snapshot, work, log)
        final = start
    else:
        final = result.solution
    for name in ("augmented.odb", "augmented.def", "changes.jsonl"):
        shutil.copyfile(accepted_folder / name, run.output / name)
    if figures["trial"]["outcome"] == "not_kept":
        _record_decisions(run.output / "changes.jsonl", selection, [candidate.id for candidate in accepted])
    proved = []
    if not stopped:
        # A second time-out in a proof state's reroutes leaves that state incomplete, and the output stands.
        proved = proofs.build(run, model, selection, [candidate.id for candidate in accepted], ripping, reference,
                              causes, log)
    if stopped:
        figures["trial"]["outcome"] = "stopped"
        # no proof of an earlier run may stand beside a stopped run's output
        shutil.rmtree(run.output / proofs.FOLDER, ignore_errors=True)
        (run.output / proofs.INDEX).unlink(missing_ok=True)
    figures["output"] = _figures(final, budget_v)
    figures["shapes"] = sum(len(candidate.straps) for candidate in accepted)
    figures["rerouted_nets"] = sum(1 for line in (run.output / "changes.jsonl").read_text().splitlines()
                                   if '"type":"reroute"' in line)
    figures["vias"] = sum(len(candidate.vias) for candidate in accepted)
    figures["seconds"] = round(time.monotonic() - log.started, 1)
    figures["stopped"] = stopped
    found = _write_hotspots(run, model, final, run.output, selection.refusals(), proved, stopped)
    if earlier is not None:
        figures["reapply"] = earlier.report(run.output, [candidate.id for candidate in accepted], selection, log)
    (run.output / "figures.json").write_text(json.dumps(figures, indent=1) + "\n")
    log(f"output: {json.dumps(figures['output'])}")
    log(f"{figures['shapes']} straps, {figures['vias']} vias and {figures['rerouted_nets']} rerouted nets, "
        f"{len(found)} hot spots left, "
        f"{figures['seconds']:.0f} s")
    if stopped:
        log(f"stopped: {stopped['text']}")
        return STOPPED
    return 0


def _safety_stop(run, log, number, step, timeout=None):
    """The record of a run that reached [limits] minutes at step (start, selection or reroutes) of a round or before
    a trial round (trial), or whose reroute session ran past its time limit twice in the reroutes of a round, with
    timeout saying which, for figures.json and hotspots.rpt."""
    seconds = round(time.monotonic() - log.started, 1)
    if timeout is None:
        where = {"start": "before the selection of round", "selection": "during the selection of round",
                 "reroutes": "after the reroutes of round", "trial": "before trial round"}
        cause = (f"the run reached its safety stop of {run.limits['minutes']:g} minutes after {seconds:.0f} s, "
                 f"{where[step]} {number}")
    else:
        cause = (f"the run reached its safety stop after {seconds:.0f} s, in the reroutes of round {number}, because "
                 f"{timeout}")
    text = f"{cause}, so its output is the input with no edits and no proof was built"
    log(f"safety stop: {text}")
    return {"reason": "minutes" if timeout is None else "time-out", "minutes": run.limits["minutes"],
            "seconds": seconds, "round": number, "step": step, "text": text}


def _unchanged(run, snapshot, work, log):
    """The input with no edits, written into work/unchanged."""
    folder = work / "unchanged"
    folder.mkdir(parents=True, exist_ok=True)
    _apply(run, _change_list(run, snapshot, [], folder / "changes.jsonl"), folder, log)
    return folder


def replay(run_path, change_path, out):
    """Apply a change list to a fresh copy of the run file's input."""
    run = runfile.load(run_path)
    change_path = Path(change_path).resolve()
    if not change_path.is_file():
        raise InputError(f"no change list {change_path}")
    out = Path(out).resolve()
    log = Log()
    with tempfile.TemporaryDirectory(prefix="pdnaugment-") as scratch:
        _apply(run, change_path, Path(scratch), log)
        out.mkdir(parents=True, exist_ok=True)
        for name in ("augmented.odb", "augmented.def"):
            shutil.copyfile(Path(scratch) / name, out / name)
    log(f"replayed {change_path} into {out}")
    return 0


def reapply(run_path, change_path):
    """Keep what still fits from an earlier change list on the run file's input, then run the method from there."""
    log = Log()
    given = keep.Given(change_path)
    run, work, snapshot, (prepared, reference, powers) = _start(
        run_path, log, check=lambda run, snapshot, scratch: given.check(run, snapshot, _lefs_of(run, snapshot), scratch))
    kept = keep.Kept(given, run, snapshot, _guard_slack(run, snapshot, reference),
                     _budgets(snapshot, reference, select.Settings.beside_um), select.Settings.beside_um, log)
    kept.check()
    return _method(run, work, snapshot, prepared, reference, powers, log, earlier=kept)
