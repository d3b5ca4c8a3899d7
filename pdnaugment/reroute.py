"""Reroutes of the signal nets that chosen via stacks displace, and their restoration after a revert."""

import json
import re
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import odb as children
from .odb import window

# A session's work is bounded by its window and the router's passes, so this limit only catches a session that
# hangs. On the full router the longest session that finished took 193 s, and one on two threads was stopped at
# 300 s in the second of its three passes, and at that pace would have taken about 9 minutes.
SESSION_LIMIT_S = 1200.0


class RerouteError(RuntimeError):
    """A router session that could not run at all (no result, a crash)."""


class RerouteTimeout(RerouteError):
    """A router session that ran past its time limit twice, the second time alone; the run stops on it."""


class _Late(Exception):
    """A session of a turn ran past its time limit and is to run again alone."""


@dataclass
class Outcome:
    """What one round's reroutes gave.

    wiring maps each rerouted net to its whole new wiring as change-list steps, and owner maps it to the
    candidate that holds its ``reroute`` record (the first chosen candidate that rips it, or for a net that a
    session error named, the candidate of the net whose session stopped). failed maps each net that could not be
    routed clean to the reason, and dropped lists the candidates dropped for it, in the order chosen. beside maps
    a candidate to the signal nets that its reroutes' new wiring runs beside, with the parallel length in um, and
    beside_net holds the same for each rerouted net. shapes and cuts map each rerouted net to its new metal
    [(level, x0, y0, x1, y1)] and cuts [(cut level, x0, y0, x1, y1)] in database units, for the conflicts of later
    rounds. via_defs holds the change-list via_def records of block vias that the router made. calls counts the
    router's sessions (plans, routes, retries and checks) and seconds the call's wall time. markers lists the
    checker's markers on the nets it judged, retries the session errors that were retried, and checked the nets
    whose restored wiring the checker covered. sessions holds each session's figures (its nets, window, status
    and times), and index_s the time taken to index the round's DEF.
    """

    wiring: dict = field(default_factory=dict)
    owner: dict = field(default_factory=dict)
    failed: dict = field(default_factory=dict)
    dropped: list = field(default_factory=list)
    beside: dict = field(default_factory=dict)
    calls: int = 0
    seconds: float = 0.0
    shapes: dict = field(default_factory=dict)
    cuts: dict = field(default_factory=dict)
    via_defs: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    retries: list = field(default_factory=list)
    checked: list = field(default_factory=list)
    beside_net: dict = field(default_factory=dict)
    sessions: list = field(default_factory=list)
    index_s: float = 0.0

    def records(self):
        """The ``reroute`` records of the rerouted nets, in the order they were routed."""
        found = []
        for net in self.wiring:
            found.append({"type": "reroute", "net": net, "candidate": self.owner[net], "wiring": self.wiring[net]})
        return found


@dataclass
class Restoration:
    """What a revert leaves to do before its state is accepted.

    restored lists the nets that are back on their input wiring, reroute the nets whose kept new wiring now
    conflicts with restored wiring and must be routed again, and reverted the candidates reverted as well because
    their metal conflicts with restored wiring. windows are the boxes, in database units, over which the
    router's checker must run before the state is accepted.
    """

    restored: list = field(default_factory=list)
    reroute: list = field(default_factory=list)
    reverted: list = field(default_factory=list)
    windows: list = field(default_factory=list)


def ripped_nets(chosen):
    """{net: [candidate ids that rip it, in the order chosen]} over the chosen candidates."""
    found = {}
    for candidate in chosen:
        for net in candidate.rips:
            found.setdefault(net, []).append(candidate.id)
    return found


def groups(chosen):
    """Sets of candidate ids that rip a common net, joined transitively; candidates that rip nothing are left
    out. A group is reverted as one, since its members' stacks all stand only with the same new wiring."""
    parent = {}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for candidate in chosen:
        if candidate.rips:
            parent.setdefault(candidate.id, candidate.id)
    for ids in ripped_nets(chosen).values():
        for other in ids[1:]:
            a, b = root(ids[0]), root(other)
            if a != b:
                parent[b] = a
    found = {}
    for candidate in chosen:
        if candidate.id in parent:
            found.setdefault(root(candidate.id), set()).add(candidate.id)
    return list(found.values())


def group_of(chosen, keys):
    """Every chosen candidate id in a group with one of keys, keys included."""
    keys = set(keys)
    result = set(keys)
    for group in groups(chosen):
        if group & keys:
            result |= group
    return result


def route(odb_path, chosen, guarded, folder, *, threads=6, timeout_s=None, log=None, lefs=None, keep=None,
          check=(), max_calls=64, margin_um=2.0, passes=3):
    """Reroute every net that the chosen candidates rip, on the database at odb_path.

    odb_path is the round's database with the chosen straps and vias applied; its DEF must stand beside it
    (apply.py writes both), since a router session read from the .odb crashes. A plan session reads the .odb
    once and finds every net's pins box, whose growth by margin_um is the net's window, and the DEF is indexed
    once (pdnaugment/odb/window.py). Each net is then routed in a scratch session of its own
    (pdnaugment/odb/reroute.py), which reads a DEF cut to its window, shrinks the die to the window grown by
    margin_um once more (the area the router may use), holds there as special wiring every other net whose wiring
    the index finds within a micron of that area, blocks the tracks beside the guarded nets with routing
    obstructions, routes the net globally and in detail, and runs the router's checker over the window. Nets whose
    areas meet are routed in turns, each on the new wiring of those before it, and the others side by side, up to
    threads sessions at a time; a turn of fewer nets shares the threads out among its sessions. Each new wiring
    is then checked against every other net's wiring on the whole die (DieWiring, from a snapshot of odb_path
    exported while the sessions run). A net with a marker of its own, left unrouted, or whose new wiring
    fails that check, fails: the candidates that rip it are dropped, their straps and vias are taken out of the
    later sessions, the net keeps its old wiring, and the nets whose areas meet its own are routed again. Each
    failed net's reason (left unrouted, a checker marker or a wire of the whole die with its rule, layer and place,
    a crash or a router error) is logged on one line. A session error such as DRT-1231 is retried with the nets
    whose pins the error names ripped as well, when they are neither guarded nor already routed there, and a
    group of nets is retried in halves. A session that runs past timeout_s (SESSION_LIMIT_S unless given) runs
    once more alone, on every thread, once its turn is done, and a second time-out raises RerouteTimeout, since a
    time-out is no routing result. Nothing is written into odb_path: the driver splices the outcome by adding its
    ``reroute`` records to the change list and applying it again.

    guarded is the set of net names whose neighbouring tracks are blocked and which are never ripped. keep
    {net: steps} is wiring to set in every session before routing. check names nets whose present wiring the
    checker covers in a session of its own once the routing is done (restored wiring after a revert). lefs are
    the LEF files that the database was read with, technology first; without them they are found by the names
    that the database holds. At most max_calls sessions are started, besides the second run of a timed-out
    session, and the detailed router makes at most passes passes. Returns an Outcome; a session that cannot run at
    all raises RerouteError.
    """
    started = time.monotonic()
    timeout_s = SESSION_LIMIT_S if timeout_s is None else timeout_s
    log = log or (lambda line: None)
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    def_path = Path(odb_path).resolve().with_suffix(".def")
    if not def_path.is_file():
        raise RerouteError(f"no DEF {def_path} beside the round's database")
    guarded = set(guarded)
    lefs = [str(path) for path in (lefs or _lefs(odb_path, folder))]
    base = {"lefs": lefs, "guarded": sorted(guarded), "margin_um": margin_um, "passes": passes}
    keep = dict(keep or {})
    outcome = Outcome()
    active = [candidate for candidate in chosen if candidate.rips]
    extra, removed, done = {}, [], {}
    counter = iter(range(1 << 30))
    budget = {"left": max_calls}
    plan = {}
    whole = {}

    def planned():
        """Every net's pins box from the round's database, and the index of its DEF, made once for the call."""
        if plan:
            return plan
        nets = sorted(set(ripped_nets(active)) | set(check))

        # The DEF is indexed here while the plan session reads the database.
        def index():
            indexing = time.monotonic()
            return window.Die(def_path, lefs), round(time.monotonic() - indexing, 1)

        if active:
            # The whole die's wiring is needed only once the first sessions are done.
            exporter = ThreadPoolExecutor(max_workers=1)
            whole["future"] = exporter.submit(_die_snapshot, odb_path, folder / "die")
            exporter.shutdown(wait=False)
        with ThreadPoolExecutor(max_workers=1) as pool:
            indexed = pool.submit(index)
            result = alone("plan", {"plan": True, "odb": str(Path(odb_path).resolve()), "route": nets}, {})
            try:
                die, index_s = indexed.result()
            except window.WindowError as error:
                raise RerouteError(str(error)) from error
        outcome.calls += 1
        if result.get("status") != "ok":
            raise RerouteError(f"the reroute plan could not read {odb_path}: {result.get('error')}")
        plan.update(dbu=result["dbu"], every=result["every"], die=die, index_s=index_s)
        return plan

    def near_of(part):
        """The nets whose wiring meets, or comes within a micron of, the area in which a session over the part's
        nets may route: the union of their pins boxes grown by twice the margin. Another net's pins box would miss
        its wiring where that leaves the box."""
        found = np.array([box for box in (plan["every"].get(net) for net in part) if box is not None],
                         np.int64).reshape(-1, 4)
        if not len(found):
            return []
        reach = int(2 * margin_um * plan["dbu"]) + plan["dbu"]
        area = (int(found[:, 0].min()) - reach, int(found[:, 1].min()) - reach, int(found[:, 2].max()) + reach,
                int(found[:, 3].max()) + reach)
        return sorted(plan["die"].wired(area))

    def die_wiring():
        """The whole die's wiring, once its snapshot is written, without the candidates dropped so far."""
        if "wiring" not in whole:
            whole["wiring"] = DieWiring(whole["future"].result())
        for candidate in whole.pop("dropped", []):
            whole["wiring"].forget(candidate)
        return whole["wiring"]

    def window_of(where, part, checking, near, wiring):
        """Write the session's window DEF: the union of its nets' windows, grown by the margin the session crops
        to and one micron more, with the held nets whole and the cells of the routed, checked and set nets."""
        dbu, die = plan["dbu"], plan["die"]
        found = [plan["every"].get(net) for net in [*part, *checking]]
        found = np.array([box for box in found if box is not None], np.int64).reshape(-1, 4)
        grow = int(2 * margin_um * dbu) + dbu
        if len(found):
            area = (max(die.die[0], int(found[:, 0].min()) - grow), max(die.die[1], int(found[:, 1].min()) - grow),
                    min(die.die[2], int(found[:, 2].max()) + grow), min(die.die[3], int(found[:, 3].max()) + grow))
        else:
            area = (die.die[0], die.die[1], die.die[0], die.die[1])
        path = where / "window.def"
        try:
            counts = die.write(path, area, whole={*near, *part, *checking}, cells_of={*part, *checking, *wiring})
        except window.WindowError as error:
            raise RerouteError(str(error)) from error
        return path, dict(counts, area=list(area))

    def call(name, settings, wiring, charged=True):
        budget["left"] -= charged
        where = folder / f"{name}{next(counter)}"
        where.mkdir(parents=True, exist_ok=True)
        wiring = dict(keep, **wiring)
        settings = dict(base, **settings, wiring=wiring, folder=str(where), out=str(where / "result.json"),
                        log=str(where / "session.log"))
        figures = {"session": where.name, "nets": list(settings.get("route", [])) + list(settings.get("check_nets", [])),
                   "threads": settings.get("threads", 1)}
        if not settings.get("plan"):
            path, figures["window"] = window_of(where, settings.get("route", []), settings.get("check_nets", []),
                                                settings["near"], wiring)
            settings["def"] = str(path)
        (where / "settings.json").write_text(json.dumps(settings))
        running = time.monotonic()
        code, fault = _run(where, timeout_s, settings.get("threads", 1))
        figures["wall_s"] = round(time.monotonic() - running, 1)
        result = where / "result.json"
        if fault is not None:
            found = {"status": "timeout" if fault[0] == "time-out" else "crash", "error": fault[1]}
        elif not result.is_file():
            found = {"status": "crash", "error": f"exit {code} with no result: {_last_error(where / 'session.log')}"}
        else:
            found = json.loads(result.read_text())
            if found.get("status") == "failed":
                found["status"] = "crash"
        figures.update({key: found[key] for key in ("read_s", "route_s", "check_s", "seconds", "held") if key in found})
        figures["status"] = found.get("status")
        outcome.sessions.append(figures)
        return found

    def alone(name, settings, wiring):
        """A session that runs by itself, run once more if it times out; a second time-out stops the call."""
        found = call(name, settings, wiring)
        if found.get("status") == "timeout":
            log(f"reroute {name} session ran past its {timeout_s:g} s; it runs once more")
            found = call(name, settings, wiring, charged=False)
            if found.get("status") == "timeout":
                raise RerouteTimeout(f"the reroute {name} session ran past its {timeout_s:g} s twice")
        return found

    def solve(part, wiring, share=1, last=False):
        """Route nets in one session on share threads: (entries {net: entry}, via records, failures {net: reason},
        named nets). A time-out raises _Late, or RerouteTimeout when the session was the last try (last).

        The last try of a timed-out session, with its retries, is neither charged to max_calls nor held to it, since
        a net failed for want of a session after a time-out would make the result depend on the machine's load."""
        if budget["left"] <= 0 and not last:
            return {}, {}, {net: "no router session left in this round" for net in part}, []
        # The nets routed in earlier turns are held whatever their place, but only their own neighbours that
        # stand near this window, since the session crops the rest away.
        result = call("route", {"route": part, "remove": list(removed), "threads": share,
                                "near": sorted(set(near_of(part)) | set(wiring))}, wiring, charged=not last)
        outcome.calls += 1
        if result.get("status") == "timeout":
            if last:
                raise RerouteTimeout(f"the reroute session over {', '.join(part)} ran past its {timeout_s:g} s twice, "
                                     f"the second time alone on {share} threads")
            raise _Late()
        if result.get("status") == "ok":
            nets, bad = result.get("nets", {}), {}
            dbu = result.get("dbu", 1000)
            for net in part:
                if not nets.get(net, {}).get("routed"):
                    bad[net] = f"left unrouted inside its window {_microns(plan['every'].get(net), dbu, margin_um)}"
            for net, reason in _marker_reasons(result.get("markers", []), part, dbu).items():
                bad.setdefault(net, reason)
            outcome.markers.extend(list(marker) for marker in result.get("markers", []))
            made = {}
            for record in result.get("via_defs", []):
                if record is None:
                    bad.update({net: "the router made a via without parameters" for net in part})
                else:
                    made[record["name"]] = record
            for entry in nets.values():
                entry["beside_um"] = {other: value / dbu for other, value in entry.get("beside", {}).items()}
            return ({} if bad else {net: nets[net] for net in part}), made, bad, []
        error = str(result.get("error", ""))
        named = list(result.get("named", [])) + [plan["die"].pin_net(word) for word in result.get("pins", [])]
        named = sorted({net for net in named if net is not None and net not in guarded and net not in part})
        outcome.retries.append({"nets": list(part), "error": error[-300:], "named": named})
        log(f"reroute session over {', '.join(part)} stopped: {_one_line(error)[-160:]}")
        if named:
            entries, made, bad, more = solve(part + named, wiring, share, last)
            return entries, made, bad, named + more
        if len(part) > 1:
            half = len(part) // 2
            first = solve(part[:half], wiring, share, last)
            if first[2]:
                return {}, first[1], first[2], first[3]
            second = solve(part[half:], dict(wiring, **{net: entry["wiring"] for net, entry in first[0].items()}), share,
                           last)
            return ({**first[0], **second[0]} if not second[2] else {}, {**first[1], **second[1]}, second[2],
                    first[3] + second[3])
        kind = "crash" if result.get("status") == "crash" else "router error"
        return {}, {}, {part[0]: f"{kind}: {_one_line(error)[-200:]}"}, []

    while True:
        rips = ripped_nets(active)
        owner = {net: ids[0] for net, ids in rips.items()}
        standing = {candidate.id for candidate in active}
        for net, holder in extra.items():
            if net not in owner and holder in standing:
                owner[net] = holder
        wanted = [net for net in owner if net not in outcome.failed]
        if not wanted:
            break
        planned()
        dbu = plan["dbu"]
        boxes = {net: plan["every"].get(net) for net in wanted}
        clusters = [sorted(cluster, key=wanted.index) for cluster in _clusters(boxes, int(2 * margin_um * dbu))]

        # Each net is routed in a session of its own, shrunk to its window. Nets whose windows meet go in
        # turns, each on the new wiring of those before it; the others go side by side.
        results, failing = {}, {}
        turns = {}
        for cluster in clusters:
            key = tuple(cluster)
            if key in done:
                results.update(done[key][0])
                continue
            placed = []
            for net in cluster:
                turn = 1 + max((turns[other] for other in placed if _meet(boxes[net], boxes[other], 4 * margin_um * dbu)),
                               default=-1)
                turns[net] = turn
                placed.append(net)
        made_all = {}
        for turn in range(max(turns.values(), default=-1) + 1):
            now = [net for net, value in turns.items() if value == turn and not (set(_cluster_of(clusters, net)) & set(failing))]
            wiring_of = {net: {other: results[other]["wiring"] for other in _cluster_of(clusters, net)
                               if other in results and turns.get(other, -1) < turn} for net in now}
            # A turn of fewer nets than threads gives each session the threads left idle, since a long net's
            # detailed routing takes minutes on one thread and the same wiring on several.
            share = max(1, threads // max(1, len(now)))
            with ThreadPoolExecutor(max_workers=max(1, min(threads, len(now) or 1))) as pool:
                futures = [pool.submit(solve, [net], wiring_of[net], share) for net in now]
            answers, late = [], []
            for net, future in zip(now, futures):
                try:
                    answers.append((net, future.result()))
                except _Late:
                    late.append(net)
            # A time-out says nothing of the net, so its session runs once more, alone on every thread.
            for net in late:
                log(f"reroute session over {net} ran past its {timeout_s:g} s; it runs once more, alone on {threads} "
                    f"threads")
                answers.append((net, solve([net], wiring_of[net], threads, last=True)))
            for net, (entries, made, bad, named) in answers:
                for other in named:
                    extra.setdefault(other, owner[net])
                failing.update(bad)
                results.update(entries)
                made_all.update(made)

        # No session sees the whole die, and one holds only the shapes inside its area, so every new wiring of a
        # clean area is checked against the rest of the die.
        spliced = {net: entry for net, entry in results.items() if not set(_cluster_of(clusters, net)) & set(failing)}
        if spliced:
            wiring_now = die_wiring()
            new = {net: (entry.get("metal", []), entry.get("cuts", [])) for net, entry in spliced.items()}
            for net in spliced:
                reason = wiring_now.blocked(net, *new[net], new)
                if reason:
                    failing[net] = f"whole-die check: {reason}"
        if failing:
            for net, reason in failing.items():
                outcome.failed[net] = reason
                log(f"reroute of {net} failed: {reason}")
            for candidate in active:
                if set(candidate.rips) & set(failing):
                    removed.extend(_shape_records(candidate))
                    whole.setdefault("dropped", []).append(candidate)
            active = _drop(active, set(failing), outcome)
            for net in [net for net in extra if net in failing]:
                del extra[net]
            for cluster in clusters:
                if not set(cluster) & set(failing) and all(net in results for net in cluster):
                    done[tuple(cluster)] = ({net: results[net] for net in cluster}, made_all)
            continue
        for net in wanted:
            entry = results[net]
            outcome.wiring[net] = entry["wiring"]
            outcome.owner[net] = owner[net]
            outcome.shapes[net] = [tuple(row) for row in entry.get("metal", [])]
            outcome.cuts[net] = [tuple(row) for row in entry.get("cuts", [])]
            outcome.beside_net[net] = entry.get("beside_um", {})
        for net in results:
            holder = owner.get(net, extra.get(net))
            if net not in outcome.wiring and holder is not None:
                entry = results[net]
                outcome.wiring[net] = entry["wiring"]
                outcome.owner[net] = holder
                outcome.shapes[net] = [tuple(row) for row in entry.get("metal", [])]
                outcome.cuts[net] = [tuple(row) for row in entry.get("cuts", [])]
                outcome.beside_net[net] = entry.get("beside_um", {})
        for name, record in made_all.items():
            if all(existing["name"] != name for existing in outcome.via_defs):
                outcome.via_defs.append(record)
        break

    # restored wiring, checked where no routed cluster covered it
    if check:
        planned()
        result = alone("check", {"route": [], "check_nets": list(check), "threads": max(1, threads),
                                 "near": near_of(list(check))}, {})
        outcome.calls += 1
        outcome.checked = list(check)
        if result.get("status") != "ok":
            raise RerouteError(f"the checker could not run over restored wiring: {_one_line(str(result.get('error')))}")
        outcome.markers.extend(list(marker) for marker in result.get("markers", []))
        for net, reason in _marker_reasons(result.get("markers", []), check, result.get("dbu", 1000)).items():
            if net not in outcome.failed:
                outcome.failed[net] = f"restored wiring: {reason}"
                log(f"reroute check of {net} failed: {outcome.failed[net]}")

    # what the new wiring of each standing candidate runs beside
    for candidate in active:
        lengths = {}
        for net in candidate.rips:
            for other, value in outcome.beside_net.get(net, {}).items():
                lengths[other] = lengths.get(other, 0.0) + value
        if lengths:
            outcome.beside[candidate.id] = lengths
    outcome.index_s = plan.get("index_s", 0.0)
    outcome.seconds = round(time.monotonic() - started, 1)
    return outcome


def _die_snapshot(odb_path, folder):
    """The snapshot of a round's database, exported into folder."""
    from .snapshot import Snapshot

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    code = children.run("export", Path(odb_path).resolve(), folder, log=folder / "export.log")
    if code != 0:
        raise RerouteError(f"the snapshot of {odb_path} for the whole-die check failed (exit {code}); see "
                           f"{folder / 'export.log'}")
    return Snapshot.load(folder)


class DieWiring:
    """Every net's wiring, pins and cuts on the whole die, from a snapshot of the round's database.

    blocked() checks a new reroute against it by the rule that ``reapply`` holds kept reroutes to: no metal from
    M2 up that overlaps or comes closer than the layer's minimum spacing to another net's metal, and no cut closer
    than the cut layer's spacing to another net's cut. forget() takes out the straps and vias of
    a candidate dropped during the call, as the later sessions no longer hold them.
    """

    def __init__(self, snapshot):
        from .occupancy import BoxIndex

        self.snapshot = snapshot
        # Obstructions are left out: a macro's pins lie inside its own obstructions, where the router lands on them.
        shapes = snapshot.shapes
        shapes = shapes[(shapes[:, 0] >= 0) & (shapes[:, 1] >= 2) & (shapes[:, 1] <= len(snapshot.layers))]
        cuts = snapshot.cut_shapes[snapshot.cut_shapes[:, 0] >= 0]
        self.tables = {"metal": {}, "cut": {}}
        for kind, rows in (("metal", shapes[:, :6]), ("cut", cuts[:, :6])):
            for level in np.unique(rows[:, 1]).tolist():
                mine = rows[rows[:, 1] == level]
                self.tables[kind][level] = {"index": BoxIndex(mine[:, 2:6]), "box": mine[:, 2:6], "net": mine[:, 0],
                                            "alive": np.ones(len(mine), bool)}

    def forget(self, candidate):
        """Take a dropped candidate's straps, via pads and cuts out of the die's wiring."""
        from .driver import _via_shapes

        snapshot = self.snapshot
        net = snapshot.net_id.get(candidate.net, -1)
        metal = [(snapshot.layer(strap.layer).level, *strap.box) for strap in candidate.straps]
        metal += [tuple(row) for row in candidate.shapes]
        cuts = [tuple(row) for row in candidate.cuts]
        shapes = _via_shapes(candidate, snapshot.vias)
        for via in candidate.vias:
            if via.via not in shapes:
                continue
            cut, boxes, pads = shapes[via.via]
            x, y = via.at
            metal += [(snapshot.layer(layer).level, box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                      for layer, box in pads.values()]
            cuts += [(snapshot.cut(cut).level, box[0] + x, box[1] + y, box[2] + x, box[3] + y) for box in boxes]
        for kind, rows in (("metal", metal), ("cut", cuts)):
            for level, x0, y0, x1, y1 in rows:
                table = self.tables[kind].get(int(level))
                if table is None:
                    continue
                box = table["box"]
                table["alive"] &= ~((table["net"] == net) & (box[:, 0] >= x0) & (box[:, 1] >= y0) & (box[:, 2] <= x1)
                                    & (box[:, 3] <= y1))

    def blocked(self, net, metal, cuts, new=None):
        """Where a net's new metal and cut rows break the rule against another net, or "" where nowhere. new
        {net: (metal rows, cut rows)} is the new wiring of the nets rerouted with it, which stands in place of
        their own wiring on the die."""
        from .keep import _closer

        snapshot = self.snapshot
        new = {other: rows for other, rows in (new or {}).items() if other != net}
        own = snapshot.net_id.get(net, -2)
        gone = np.array([snapshot.net_id[other] for other in new if other in snapshot.net_id], np.int64)
        for kind, rows in (("metal", metal), ("cut", cuts)):
            rows = np.asarray(rows, np.int64).reshape(-1, 5)
            for level in sorted(set(rows[:, 0].tolist())):
                if kind == "metal" and (level < 2 or level > len(snapshot.layers)):
                    continue
                layer = snapshot.layer(level) if kind == "metal" else snapshot.cut(level)
                spacing = layer.min_spacing if kind == "metal" else layer.spacing
                mine = rows[rows[:, 0] == level, 1:]
                theirs = []
                table = self.tables[kind].get(level)
                if table is not None:
                    first, second = table["index"].near(mine, spacing)
                    nets = table["net"][second]
                    other = table["alive"][second] & (nets != own) & ~np.isin(nets, gone)
                    theirs.append((mine[first[other]], table["box"][second[other]], nets[other]))
                for other, found in new.items():
                    other_rows = np.asarray(found[0 if kind == "metal" else 1], np.int64).reshape(-1, 5)
                    other_rows = other_rows[other_rows[:, 0] == level, 1:]
                    if len(other_rows) and len(mine):
                        a, b = np.repeat(mine, len(other_rows), 0), np.tile(other_rows, (len(mine), 1))
                        theirs.append((a, b, np.full(len(a), snapshot.net_id.get(other, -2))))
                for a, b, owner in theirs:
                    close = _closer(a, b, spacing)
                    if close.any():
                        row = int(np.flatnonzero(close)[0])
                        other = snapshot.net_name.get(int(owner[row]), "a net rerouted with it")
                        how = ("overlaps" if _meet(a[row], b[row], 0) else
                               f"comes closer than {spacing / snapshot.dbu:g} um to")
                        return (f"{layer.name} {kind} at {_microns(a[row], snapshot.dbu)} {how} {other} at "
                                f"{_microns(b[row], snapshot.dbu)}")
        return ""


def _one_line(text):
    return " ".join(str(text).split())


def _microns(box, dbu, margin_um=0.0):
    """A box in dbu as the text (x0, y0)-(x1, y1) um, grown by margin_um."""
    if box is None:
        return "(no pins)"
    x0, y0, x1, y1 = (value / dbu for value in box)
    return f"({x0 - margin_um:.3f}, {y0 - margin_um:.3f})-({x1 + margin_um:.3f}, {y1 + margin_um:.3f}) um"


def _marker_reasons(markers, nets, dbu):
    """{net: reason} for the nets among nets that the checker's markers name: the first marker's rule, layer,
    place and other nets, and how many markers name the net."""
    found, counts = {}, {}
    for rule, names, layer, box in markers:
        for net in names:
            if net not in nets:
                continue
            counts[net] = counts.get(net, 0) + 1
            if net not in found:
                others = [other for other in names if other != net]
                found[net] = f"checker marker {rule} on {layer} at {_microns(box, dbu)}" + (
                    f" with {', '.join(others)}" if others else "")
    return {net: reason + (f", {counts[net]} markers in all" if counts[net] > 1 else "") for net, reason in found.items()}


def _last_error(log):
    """The first error line of a session's log, or its last line."""
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("[ERROR") or "Error:" in line]
    return errors[0] if errors else lines[-1] if lines else "no output"


def _drop(active, failing, outcome):
    """The active candidates without those that rip a failing net, which the outcome lists as dropped."""
    kept = []
    for candidate in active:
        if set(candidate.rips) & failing:
            if candidate.id not in outcome.dropped:
                outcome.dropped.append(candidate.id)
        else:
            kept.append(candidate)
    return kept


def _shape_records(candidate):
    from .changes import candidate_records

    return candidate_records([candidate])[1]


def _meet(first, second, margin):
    if first is None or second is None:
        return False
    return (first[0] - margin < second[2] and second[0] - margin < first[2] and first[1] - margin < second[3]
            and second[1] - margin < first[3])


def _cluster_of(clusters, net):
    return next((cluster for cluster in clusters if net in cluster), [net])


def _clusters(boxes, margin):
    """Groups of nets whose boxes, grown by margin, touch one another (joined transitively)."""
    names = [net for net in boxes]
    parent = list(range(len(names)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grown = {}
    for index, net in enumerate(names):
        box = boxes[net]
        if box is not None:
            grown[index] = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    keys = list(grown)
    for first_at, first in enumerate(keys):
        a = grown[first]
        for second in keys[first_at + 1:]:
            b = grown[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                parent[root(second)] = root(first)
    found = {}
    for index, net in enumerate(names):
        found.setdefault(root(index), []).append(net)
    return list(found.values())


FATAL = re.compile(r"^Signal (\d+) received$", re.M)


def _run(folder, timeout_s, threads):
    """Run one session in folder; returns (exit code, fault), where fault is None, ("time-out", text) when the
    session ran past timeout_s, or ("crash", text) when it received a fatal signal. OpenROAD's handler of such
    a signal can hang while it prints its stack trace, so the session is stopped as soon as its log shows it."""
    import os
    import subprocess

    command = [children.OPENROAD, "-python", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(children.SCRIPTS / "reroute.py"), str(Path(folder) / "settings.json")]
    environment = dict(os.environ, PYTHONPATH=str(children.ROOT))
    log = Path(folder) / "session.log"
    started, seen, tail = time.monotonic(), 0, ""
    with open(log, "w") as stream:
        process = subprocess.Popen(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, cwd=folder)
        try:
            while True:
                try:
                    return process.wait(timeout=0.5), None
                except subprocess.TimeoutExpired:
                    pass
                with open(log, errors="replace") as reader:
                    reader.seek(seen)
                    fresh = reader.read()
                    seen = reader.tell()
                tail = (tail + fresh)[-4000:]
                signal = FATAL.search(tail)
                if signal:
                    lines = [line.strip() for line in tail[:signal.start()].splitlines() if line.strip()]
                    process.kill()
                    process.wait()
                    stream.write("stopped after its fatal signal\n")
                    return process.returncode, ("crash", f"signal {signal.group(1)}" + (f" after {lines[-1]}" if lines else ""))
                if time.monotonic() - started > timeout_s:
                    process.kill()
                    process.wait()
                    stream.write(f"timed out after {timeout_s:g} s\n")
                    return process.returncode, ("time-out", f"the session ran past its {timeout_s:g} s")
        finally:
            if process.poll() is None:
                process.kill()
                process.wait()


def _lefs(odb_path, folder):
    """The LEF files of a database, found by the technology and library names that it holds."""
    from .changes import default_lef_folders, find_lefs

    where = Path(folder) / "names"
    where.mkdir(parents=True, exist_ok=True)
    settings = {"names_of": str(Path(odb_path).resolve()), "out": str(where / "result.json")}
    (where / "settings.json").write_text(json.dumps(settings))
    _run(where, SESSION_LIMIT_S, 1)
    result = where / "result.json"
    if not result.is_file():
        raise RerouteError(f"cannot read the library names of {odb_path}; see {where / 'session.log'}")
    names = json.loads(result.read_text()).get("names", [])
    found = find_lefs(names, default_lef_folders(odb_path))
    return [found[name] for name in names]


def restore(reverted, chosen, kept, input_shapes, candidate_metal, snapshot, *, log=None):
    """Restore the wiring of a revert, as the specification's "Restoring wiring after a revert" asks.

    reverted are the candidate ids taken out, chosen the candidates that stay, kept {net: (owner id, metal rows)}
    the new wiring of the reroutes that stood before the revert, input_shapes {net: metal rows} each ripped net's
    wiring in the input, and candidate_metal {candidate id: metal rows} the added metal of the chosen candidates
    (rows are (level, x0, y0, x1, y1) in database units). snapshot gives each level's spacing rules. A net ripped
    only by reverted candidates goes back to its input wiring, which is checked against the current occupancy: a
    kept reroute whose new wiring breaks a rule against it is routed again, and a chosen candidate whose metal does
    is reverted with its group, until nothing conflicts. The ties of the candidates that stay need no recount,
    because each ties to the input's own grid at two points or more. Returns a Restoration; the next router
    session checks the restored nets before the state is accepted.
    """
    log = log or (lambda line: None)
    reverted = set(reverted)
    standing = [candidate for candidate in chosen if candidate.id not in reverted]
    outcome = Restoration()
    while True:
        still = ripped_nets(standing)
        restored = sorted(net for net, (holder, _) in kept.items() if holder in reverted and net not in still)
        restored += sorted(net for net in input_shapes if net not in still and net not in restored
                           and net in {n for c in chosen if c.id in reverted for n in c.rips})
        restored = sorted(set(restored))
        reroute, extra = set(), set()
        others = [(other, metal) for other, (holder, metal) in kept.items() if holder not in reverted]
        metal_of = [(candidate.id, candidate_metal.get(candidate.id, [])) for candidate in standing]
        for net in restored:
            rows = input_shapes.get(net, [])
            reroute |= _meeting(snapshot, rows, [(other, metal) for other, metal in others if other != net])
            extra |= _meeting(snapshot, rows, metal_of)
        if extra:
            more = group_of(standing, extra)
            log(f"restored wiring meets {len(more)} more candidates, reverted as well")
            reverted |= more
            outcome.reverted += sorted(more)
            standing = [candidate for candidate in standing if candidate.id not in more]
            continue
        outcome.restored = restored
        outcome.reroute = sorted(reroute)
        outcome.windows = [_box(input_shapes.get(net, [])) for net in restored if input_shapes.get(net)]
        return outcome


def _box(rows):
    rows = np.asarray(rows, np.int64).reshape(-1, 5)
    return (int(rows[:, 1].min()), int(rows[:, 2].min()), int(rows[:, 3].max()), int(rows[:, 4].max()))


def _meeting(snapshot, rows, owned):
    """The owners in owned [(owner, metal rows)] whose metal breaks a spacing rule against rows."""
    from .occupancy import BoxIndex, breaks, rule_reach

    mine = np.asarray(rows, np.int64).reshape(-1, 5)
    parts = [np.asarray(metal, np.int64).reshape(-1, 5) for _, metal in owned]
    if not len(mine) or not parts or not sum(len(part) for part in parts):
        return set()
    theirs = np.concatenate(parts)
    owner = np.repeat(np.arange(len(parts)), [len(part) for part in parts])
    found = set()
    for level in set(mine[:, 0].tolist()) & set(theirs[:, 0].tolist()):
        layer = snapshot.layer(level)
        a = mine[mine[:, 0] == level, 1:]
        select = theirs[:, 0] == level
        b, b_owner = theirs[select, 1:], owner[select]
        first, second = BoxIndex(b).near(a, rule_reach(layer) + 1)
        bad = breaks(layer, a[first], b[second])
        found.update(owned[index][0] for index in set(b_owner[second[bad]].tolist()))
    return found


def beside_lengths(net_shapes, neighbour_shapes, reach):
    """{other net: parallel length in database units} of a net's metal rows beside the metal of other nets on
    the same level within reach (dbu, or {level: dbu}); neighbour_shapes is {net: metal rows}."""
    lengths = {}
    mine = np.asarray(net_shapes, np.int64).reshape(-1, 5)
    for other, rows in neighbour_shapes.items():
        theirs = np.asarray(rows, np.int64).reshape(-1, 5)
        for level in set(mine[:, 0].tolist()) & set(theirs[:, 0].tolist()):
            distance = reach.get(level, 0) if isinstance(reach, dict) else reach
            a = mine[mine[:, 0] == level, 1:]
            b = theirs[theirs[:, 0] == level, 1:]
            gap_x = np.maximum(b[None, :, 0] - a[:, None, 2], a[:, None, 0] - b[None, :, 2])
            gap_y = np.maximum(b[None, :, 1] - a[:, None, 3], a[:, None, 1] - b[None, :, 3])
            run_x = np.minimum(b[None, :, 2], a[:, None, 2]) - np.maximum(b[None, :, 0], a[:, None, 0])
            run_y = np.minimum(b[None, :, 3], a[:, None, 3]) - np.maximum(b[None, :, 1], a[:, None, 1])
            side = ((gap_y >= 0) & (gap_y <= distance) & (run_x > 0)) | ((gap_x >= 0) & (gap_x <= distance) & (run_y > 0))
            total = int(np.where(side, np.maximum(run_x, run_y), 0).sum())
            if total:
                lengths[other] = lengths.get(other, 0) + total
    return lengths


def conflicting(snapshot, candidates, shapes, cuts, owner, members):
    """{candidate id: ids it conflicts with} for the candidates whose metal or cuts break a rule against the new
    wiring of a kept reroute. shapes and cuts map each rerouted net to its metal and cut rows, owner maps it to
    the candidate holding its record, and members maps a candidate to its group; each such candidate conflicts
    with every member of the reroute's group. That holds for a candidate that rips the net as well, since the net
    is not routed again for it."""
    from .occupancy import BoxIndex, breaks, rule_reach
    from .vias import ViaBuilder

    found = {}
    nets = [net for net in shapes if owner.get(net) is not None]
    if not nets or not candidates:
        return found
    builder = ViaBuilder(snapshot)
    for attribute, table in (("shapes", shapes), ("cuts", cuts)):
        wiring, wiring_net = [], []
        for number, net in enumerate(nets):
            rows = np.asarray(table.get(net, []), np.int64).reshape(-1, 5)
            wiring.append(rows)
            wiring_net.append(np.full(len(rows), number))
        wiring = np.concatenate(wiring) if wiring else np.zeros((0, 5), np.int64)
        wiring_net = np.concatenate(wiring_net) if wiring_net else np.zeros(0, np.int64)
        own, own_by = [], []
        for number, candidate in enumerate(candidates):
            rows = np.asarray(getattr(candidate, attribute), np.int64).reshape(-1, 5)
            own.append(rows)
            own_by.append(np.full(len(rows), number))
        own = np.concatenate(own) if own else np.zeros((0, 5), np.int64)
        own_by = np.concatenate(own_by) if own_by else np.zeros(0, np.int64)
        for level in set(own[:, 0].tolist()) & set(wiring[:, 0].tolist()):
            mine, theirs = own[:, 0] == level, wiring[:, 0] == level
            a, a_by = own[mine, 1:], own_by[mine]
            b, b_net = wiring[theirs, 1:], wiring_net[theirs]
            if attribute == "cuts":
                reach = builder.clearance(snapshot.cut(level))
            else:
                reach = rule_reach(snapshot.layer(level)) + 1
            first, second = BoxIndex(b).near(a, reach)
            if attribute == "cuts":
                dx = np.maximum(np.maximum(b[second, 0] - a[first, 2], a[first, 0] - b[second, 2]), 0)
                dy = np.maximum(np.maximum(b[second, 1] - a[first, 3], a[first, 1] - b[second, 3]), 0)
                bad = dx * dx + dy * dy < reach * reach
            else:
                bad = breaks(snapshot.layer(level), a[first], b[second])
            for candidate_index, net_index in set(zip(a_by[first[bad]].tolist(), b_net[second[bad]].tolist())):
                candidate, net = candidates[candidate_index], nets[net_index]
                holders = members.get(owner[net], {owner[net]})
                if candidate.id in holders:
                    continue
                found.setdefault(candidate.id, set()).update(holders)
    return found
