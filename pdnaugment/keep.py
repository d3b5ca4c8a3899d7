"""Which records of an earlier change list still fit a revised start, and what became of each in the run."""

import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import changes, session
from . import odb as children
from . import vias as via_rules
from .model import Candidate, Strap, Via
from .occupancy import BoxIndex, Occupancy
from .runfile import InputError
from .snapshot import SIGNAL_WIRE, SUPPLY_WIRE, Snapshot

REASONS = ("net_gone", "off_track", "candidate_dropped", "keep_out", "reserved_landing", "protected", "guarded_net",
           "net_changed", "track_taken", "landing_blocked", "wiring_blocked", "landing_gone", "stack_broken",
           "too_few_ties", "coupling")
REMOVALS = ("timing", "reroute", "widened")
KINDS = ("strap", "via", "reroute")
RAIL_LEVEL = 2


@dataclass
class Entry:
    """One record of the given list and what became of it."""

    line: int
    record: dict
    status: str = "kept"
    reason: str = ""
    detail: str = ""

    @property
    def kind(self):
        return self.record["type"]

    def drop(self, reason, detail):
        self.status, self.reason, self.detail = "dropped", reason, detail

    def line_text(self):
        record = self.record
        words = [str(self.line), self.kind, str(record["id"]) if self.kind != "reroute" else "-", record["net"],
                 record["candidate"], self.status]
        if self.reason:
            words.append(self.reason)
        if self.detail:
            words.append(self.detail)
        return " ".join(words)


class Given:
    """An earlier change list, read and checked against the revised start before anything is written."""

    def __init__(self, path):
        self.path = Path(path).resolve()
        try:
            self.changes = changes.read(self.path)
        except changes.ChangeListError as error:
            raise InputError(str(error)) from None
        # the records follow the header and the via definitions, one a line
        lines = [number for number, text in enumerate(self.path.read_text().splitlines(), 1) if text.strip()]
        numbers = lines[1 + len(self.changes.via_defs):]
        self.entries = [Entry(number, record) for number, record in zip(numbers, self.changes.records)]
        self.measured = []

    def check(self, run, snapshot, lefs, folder):
        """Refuse a list of another block, die, database unit or LEF, or with a record that the revised start
        cannot read; then measure the reroute records' wiring on the revised start."""
        head, name = self.changes.header, self.path
        missing = [key for key in ("design", "die") if key not in head]
        if missing:
            raise InputError(f"the change list {name} has no {' or '.join(missing)} in its header (a list written "
                             f"before version 2.0), so its block cannot be told")
        design = snapshot.info.get("design")
        if head["design"] != design:
            raise InputError(f"the change list {name} was made on the block {head['design']}, not on {design}")
        if list(head["die"]) != list(snapshot.die):
            raise InputError(f"the change list {name} was made on the die {head['die']}, not on {list(snapshot.die)}")
        if head["dbu"] != snapshot.dbu:
            raise InputError(f"the change list {name} has {head['dbu']} database units per micron, the input "
                             f"{snapshot.dbu}")
        wanted = head["lef_sha256"]
        if sorted(wanted) != sorted(lefs):
            raise InputError(f"the change list {name} was made with the LEF files {', '.join(sorted(wanted))}, the "
                             f"input was read with {', '.join(sorted(lefs))}")
        for lef, path in sorted(lefs.items()):
            if changes.sha256(path) != wanted[lef]:
                raise InputError(f"LEF {lef} ({path}) differs from the one the change list {name} was made with")
        try:
            changes.validate(self.changes, {via["name"] for via in snapshot.vias})
        except changes.ChangeListError as error:
            raise InputError(f"{name}: {error}") from None
        if not any(entry.kind == "reroute" for entry in self.entries):
            return
        out = Path(folder) / "records.json"
        code = children.run("records", run.odb, self.path, out, log=Path(folder) / "records.log")
        if code != 0 or not out.is_file():
            raise session.SessionError(f"the reroute records of {name} could not be measured on {run.odb} (exit "
                                       f"{code}); see {Path(folder) / 'records.log'}")
        self.measured = json.loads(out.read_text())
        reroutes = [entry for entry in self.entries if entry.kind == "reroute"]
        for entry, found in zip(reroutes, self.measured):
            if found.get("unknown"):
                raise InputError(f"{name} line {entry.line}: the wiring of {entry.record['net']} names "
                                 f"{', '.join(found['unknown'])}, which neither the list nor the input defines")


def _box_text(box):
    return "(" + ", ".join(str(int(value)) for value in box) + ")"


def _rows(rows, width):
    return np.asarray(rows, np.int64).reshape(-1, width)


def _hits(zones, boxes, margin=0):
    """For each box [N, 4], the first zone [M, 4] that overlaps it (or comes within margin), or -1."""
    found = np.full(len(boxes), -1, np.int64)
    if not len(zones) or not len(boxes):
        return found
    first, second = BoxIndex(zones).near(boxes, margin)
    for query, zone in zip(first.tolist()[::-1], second.tolist()[::-1]):
        found[query] = zone
    return found


def _inside(box, holders):
    return bool(len(holders)) and bool(np.any((holders[:, 0] <= box[0]) & (holders[:, 1] <= box[1])
                                              & (holders[:, 2] >= box[2]) & (holders[:, 3] >= box[3])))


class Kept:
    """The checks of the given records on the revised start, in passes, and the kept state they leave.

    slack is {net: ns} as the selection guards it and budgets the clock nets' coupling budgets in um.
    """

    def __init__(self, given, run, snapshot, slack, budgets, beside_um, log):
        self.given = given
        self.run = run
        self.snapshot = snapshot
        self.log = log
        self.entries = given.entries
        self.guard_ns = run.timing["guard_ns"]
        self.slack = slack
        self.guarded = {net for net, value in slack.items() if value < self.guard_ns}
        self.budgets = budgets
        self.beside_um = beside_um
        self.protected = snapshot.protected_ids(run.protect["nets"])
        self.guard = int(round(run.protect["guard_um"] * snapshot.dbu))
        self.passes = 0
        self._plain, self._coupling, self._runs = None, None, {}
        self.candidates = []
        self.ids = []
        self.reroutes = {}
        self.definitions = {record["name"]: record for record in given.changes.via_defs}
        # Reverts, refusals and tightened budgets name the nets and paths of the list's own start. After a netlist
        # drop the same names can stand for other nets, so they are carried only onto that very start.
        self.recorded = given.changes.header.get("decisions")
        self.same_start = given.changes.header.get("input_sha256") == changes.sha256(run.odb)
        self.decisions = self.recorded if self.same_start else None
        # re-timing, not the coupling budgets, kept the earlier trial's metal
        self.tried = set((self.decisions or {}).get("tried", []))
        self.stands, self.standing = False, ""

        # records by candidate, in the order of the list
        self.order, self.members = [], {}
        for entry in self.entries:
            key = entry.record["candidate"]
            if key not in self.members:
                self.order.append(key)
                self.members[key] = []
            self.members[key].append(entry)
        reroutes = [entry for entry in self.entries if entry.kind == "reroute"]
        self.measured = {id(entry): found for entry, found in zip(reroutes, given.measured)}

        self._zones()
        self._geometry()

    # fixed places of the revised start

    def _zones(self):
        snapshot = self.snapshot
        self.halos = _rows([macro["halo"] for macro in snapshot.macros], 4)
        self.halo_names = [macro["name"] for macro in snapshot.macros]
        self.builder = via_rules.ViaBuilder(snapshot)
        self.reserved_metal, self.reserved_cuts = {}, {}
        if self.run.layers["keep_clear_over_pins"]:
            for net in snapshot.supplies():
                for level, box in snapshot.feed_boxes(net):
                    if level + 1 <= len(snapshot.layers):
                        layer = snapshot.layer(level + 1)
                        grow = int(layer.spacing(max(box[2] - box[0], box[3] - box[1])))
                        self.reserved_metal.setdefault(level + 1, []).append(
                            (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow))
                    self.reserved_cuts.setdefault(level, []).append(box)
        shapes = snapshot.shapes
        guarded = shapes[np.isin(shapes[:, 0], list(self.protected)) & (shapes[:, 0] >= 0)]
        self.protected_rows = {}
        for level in np.unique(guarded[:, 1]).tolist():
            mine = guarded[guarded[:, 1] == level]
            self.protected_rows[level] = (BoxIndex(mine[:, 2:6] + np.array([-1, -1, 1, 1]) * self.guard), mine[:, 0])
        wires = shapes[shapes[:, 6] == SUPPLY_WIRE]
        self.supply_wires = {(int(net), int(level)): wires[(wires[:, 0] == net) & (wires[:, 1] == level), 2:6]
                             for net, level in {(row[0], row[1]) for row in wires[:, :2].tolist()}}

    def _geometry(self):
        """Metal and cuts of every strap and via record, and the revised start's view of each reroute."""
        from .driver import _via_shapes

        snapshot = self.snapshot
        self.metal, self.cut_rows, self.via_of = {}, {}, {}
        known = {}
        for key in self.order:
            vias = [entry for entry in self.members[key] if entry.kind == "via"]
            probe = Candidate(key, "", [], [Via(entry.record["net"], entry.record["via"], tuple(entry.record["at"]),
                                                "", "", 0) for entry in vias],
                              [self.definitions[name] for name in {entry.record["via"] for entry in vias}
                               if name in self.definitions])
            known.update(_via_shapes(probe, snapshot.vias))
        counts = {via["name"]: int(via.get("cut_count", len(via["cuts"]))) for via in snapshot.vias}
        for name, record in self.definitions.items():
            definition = via_rules.from_record(record)
            cut = snapshot.cut(definition.cut)
            counts[name] = definition.rows * definition.columns * via_rules.ViaBuilder._class_cuts(
                cut, *definition.cut_size)
        for entry in self.entries:
            record = entry.record
            if entry.kind == "strap":
                if record["layer"] in {layer.name for layer in snapshot.layers}:
                    self.metal[id(entry)] = [(snapshot.layer(record["layer"]).level, *record["box"])]
                else:
                    self.metal[id(entry)] = []
            elif entry.kind == "via":
                cut, cut_boxes, metal = known[record["via"]]
                x, y = record["at"]
                self.metal[id(entry)] = [(snapshot.layer(layer).level, box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                                         for layer, box in (metal["bottom"], metal["top"])]
                self.cut_rows[id(entry)] = [(snapshot.cut(cut).level, box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                                            for box in cut_boxes]
                self.via_of[id(entry)] = Via(record["net"], record["via"], (int(x), int(y)), metal["bottom"][0],
                                             metal["top"][0], counts.get(record["via"], len(cut_boxes)))

    # the checks

    def check(self):
        """Check every record in passes until a pass drops nothing; then build the kept candidates."""
        previous = None
        while True:
            self.passes += 1
            standing = tuple(sorted(id(entry) for entry in self.entries
                                    if entry.kind == "reroute" and entry.status == "kept"))
            if standing != previous:
                occupancy, start = self._occupancy(standing)
                previous, self._runs = standing, {}
            dropped = self._pass(occupancy, start)
            counts = {}
            for entry in dropped:
                counts[entry.reason] = counts.get(entry.reason, 0) + 1
            self.log(f"reapply pass {self.passes}: {len(dropped)} records dropped"
                     + (" (" + ", ".join(f"{count} {reason}" for reason, count in sorted(counts.items())) + ")"
                        if counts else ""))
            if not dropped:
                break
        self._build()
        kept = sum(entry.status == "kept" for entry in self.entries)
        self.log(f"reapply: {kept} of {len(self.entries)} records of {self.given.path} pass every check in "
                 f"{self.passes} passes; {len(self.ids)} candidates and {len(self.reroutes)} reroutes stand")

    def _occupancy(self, standing):
        """The occupancy of the revised start with the wiring of every standing reroute in place of its net's own,
        and that start's snapshot."""
        snapshot = self.snapshot
        # a reroute of a net that is gone or not a signal net has no wiring to put in place
        replaced = {id(entry): entry for entry in self.entries if id(entry) in standing
                    and self.measured.get(id(entry), {}).get("exists") and not self.measured[id(entry)]["supply"]
                    and entry.record["net"] in snapshot.net_id}
        if not replaced:
            return self._plain_occupancy(), snapshot
        nets = [snapshot.net_id[entry.record["net"]] for entry in replaced.values()]
        shapes, cuts = snapshot.shapes, snapshot.cut_shapes
        shapes = shapes[~(np.isin(shapes[:, 0], nets) & (shapes[:, 6] == SIGNAL_WIRE))]
        cuts = cuts[~np.isin(cuts[:, 0], nets)]
        added_shapes, added_cuts = [shapes], [cuts]
        for entry in replaced.values():
            found = self.measured[id(entry)]
            net = snapshot.net_id[entry.record["net"]]
            metal = _rows(found["metal"], 5)
            added_shapes.append(np.column_stack([np.full(len(metal), net), metal, np.full(len(metal), SIGNAL_WIRE)]))
            cut_rows = _rows(found["cuts"], 5)
            added_cuts.append(np.column_stack([np.full(len(cut_rows), net), cut_rows]))
        arrays = {"shapes": np.concatenate(added_shapes).astype(np.int64),
                  "cut_shapes": np.concatenate(added_cuts).astype(np.int64), "supply_vias": snapshot.supply_vias,
                  "inst_name": snapshot.inst_name, "inst_box": snapshot.inst_box, "inst_macro": snapshot.inst_macro,
                  "inst_master": snapshot.inst_master}
        start = Snapshot(snapshot.info, arrays)
        return self._make_occupancy(start), start

    def _plain_occupancy(self):
        if self._plain is None:
            self._plain = self._make_occupancy(self.snapshot)
        return self._plain

    def _make_occupancy(self, snapshot):
        return Occupancy(snapshot, self.run.protect["nets"], self.run.protect["guard_um"],
                         self.run.layers["keep_clear_over_pins"])

    def _pass(self, occupancy, start):
        """One pass over the records still kept; returns the entries it dropped."""
        dropped = []

        def drop(entry, reasons):
            if entry.status == "kept" and reasons:
                reason, detail = min(reasons, key=lambda item: REASONS.index(item[0]))
                entry.drop(reason, detail)
                dropped.append(entry)

        for key in self.order:
            members = [entry for entry in self.members[key] if entry.status == "kept"]
            if not members:
                continue
            straps = [entry for entry in self.members[key] if entry.kind == "strap"]
            for entry in straps:
                drop(entry, self._strap_reasons(entry, occupancy))
            gone = [entry for entry in straps if entry.status != "kept"]
            lost = (f"strap {gone[0].record['id']} of the candidate was dropped ({gone[0].reason})" if gone
                    else "the candidate has no strap record" if not straps else "")

            # vias, then the stacks that lost one of their vias
            vias = [entry for entry in self.members[key] if entry.kind == "via"]
            for entry in vias:
                reasons = self._via_reasons(entry, occupancy, straps)
                if lost:
                    reasons.append(("candidate_dropped", lost))
                drop(entry, reasons)
            points = {}
            for entry in vias:
                points.setdefault(tuple(entry.record["at"]), []).append(entry)
            for at, stack in points.items():
                broken = [entry for entry in stack if entry.status != "kept"]
                for entry in stack:
                    if broken:
                        drop(entry, [("stack_broken", f"via {broken[0].record['id']} of the same tie point was "
                                                      f"dropped ({broken[0].reason})")])
            left = [at for at, stack in points.items() if all(entry.status == "kept" for entry in stack)]
            if not lost and len(left) < 2:
                for entry in straps:
                    drop(entry, [("too_few_ties", f"{len(left)} of {len(points)} tie points left")])
                lost = f"the candidate's strap was left with {len(left)} tie points"
                for entry in vias:
                    drop(entry, [("candidate_dropped", lost)])

            for entry in [entry for entry in self.members[key] if entry.kind == "reroute"]:
                reasons = self._reroute_reasons(entry, occupancy, start)
                if lost:
                    reasons.append(("candidate_dropped", lost))
                drop(entry, reasons)

        # coupling, in the order of the list, over the candidates whose geometry stands
        coupled = {}
        for key in self.order:
            straps = [entry for entry in self.members[key] if entry.kind == "strap"]
            if not straps or any(entry.status != "kept" for entry in straps) or key in self.tried:
                continue
            neighbours = self._neighbours(key)
            found = None
            for net, length in sorted(neighbours.items()):
                if net not in self.guarded:
                    continue
                budget = self.budgets.get(net, self.beside_um)
                if length >= budget:
                    found = f"{length:.2f} um beside {net} alone, budget {budget:.2f} um"
                elif coupled.get(net, 0.0) + length >= budget:
                    found = (f"{length:.2f} um beside {net} after {coupled.get(net, 0.0):.2f} um of the candidates "
                             f"kept before it, budget {budget:.2f} um")
                if found:
                    break
            if found:
                for entry in straps:
                    drop(entry, [("coupling", found)])
                for entry in self.members[key]:
                    drop(entry, [("candidate_dropped", "the candidate's strap was dropped (coupling)")])
                continue
            for net, length in neighbours.items():
                if net in self.guarded:
                    coupled[net] = coupled.get(net, 0.0) + length
        return dropped

    def _net_reasons(self, entry):
        net = entry.record["net"]
        if net not in self.snapshot.net_id:
            return [("net_gone", f"no net {net} in the revised start")]
        kind = self.snapshot.net_type[self.snapshot.net_id[net]]
        if entry.kind != "reroute" and kind not in ("POWER", "GROUND"):
            return [("net_gone", f"{net} is not a supply net")]
        return []

    def _fixed_reasons(self, entry, metal):
        """keep_out, reserved_landing and protected of the metal rows [N, 5] that a strap or a via adds, and of
        its cuts."""
        reasons = []
        hit = _hits(self.halos, metal[:, 1:])
        if (hit >= 0).any():
            row = int(np.flatnonzero(hit >= 0)[0])
            reasons.append(("keep_out", f"{self.snapshot.layer(int(metal[row, 0])).name} metal at "
                                        f"{_box_text(metal[row, 1:])} over the halo of {self.halo_names[hit[row]]}"))
        for row in metal:
            zones = _rows(self.reserved_metal.get(int(row[0]), []), 4)
            if (_hits(zones, row[None, 1:]) >= 0).any():
                reasons.append(("reserved_landing", f"{self.snapshot.layer(int(row[0])).name} metal at "
                                                    f"{_box_text(row[1:])} over a feed pin"))
                break
        for row in _rows(self.cut_rows.get(id(entry), []), 5):
            zones = _rows(self.reserved_cuts.get(int(row[0]), []), 4)
            if (_hits(zones, row[None, 1:], 1) >= 0).any():
                reasons.append(("reserved_landing", f"{self.snapshot.cut(int(row[0])).name} cut at "
                                                    f"{_box_text(row[1:])} over a feed pin"))
                break
        net_id = self.snapshot.net_id.get(entry.record["net"], -2)
        found = self._near_protected(metal, net_id)
        if found:
            reasons.append(("protected", found))
        return reasons

    def _near_protected(self, metal, net_id):
        for level in sorted(set(metal[:, 0].tolist()) & set(self.protected_rows)):
            index, owners = self.protected_rows[level]
            mine = metal[metal[:, 0] == level]
            first, second = index.near(mine[:, 1:], 0)
            other = owners[second] != net_id
            if other.any():
                row, owner = mine[first[other][0]], int(owners[second[other][0]])
                return (f"{self.snapshot.layer(level).name} metal at {_box_text(row[1:])} within {self.guard} of "
                        f"the protected net {self.snapshot.net_name[owner]}")
        return ""

    def _strap_reasons(self, entry, occupancy):
        reasons = self._net_reasons(entry)
        if reasons:
            return reasons
        record, snapshot = entry.record, self.snapshot
        names = {layer.name for layer in snapshot.layers}
        if record["layer"] not in self.run.layers["allowed"] or record["layer"] not in names:
            return [("off_track", f"{record['layer']} is not a layer that the run file allows")]
        layer = snapshot.layer(record["layer"])
        x0, y0, x1, y1 = record["box"]
        cross0, cross1, low, high = (y0, y1, x0, x1) if layer.horizontal else (x0, x1, y0, y1)
        width = cross1 - cross0
        if width not in layer.strap_widths():
            return [("off_track", f"width {width} is not a strap width of {layer.name} "
                                  f"({', '.join(map(str, layer.strap_widths()))})")]
        centre = (cross0 + cross1) // 2
        track = int(np.searchsorted(layer.tracks, centre))
        if (cross0 + cross1) % 2 or track >= len(layer.tracks) or layer.tracks[track] != centre:
            return [("off_track", f"centreline {(cross0 + cross1) / 2:g} is off the {layer.name} tracks")]
        core = snapshot.core
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            return [("off_track", f"the strap leaves the core {_box_text(core)}")]
        reasons = self._fixed_reasons(entry, _rows(self.metal[id(entry)], 5))
        if reasons:
            return reasons
        net = snapshot.net_id[record["net"]]
        key = (layer.level, width, net)
        if key not in self._runs:
            self._runs[key] = occupancy.free_runs(layer.level, width, net)
        tracks, run_low, run_high = self._runs[key]
        free = np.any((tracks == track) & (run_low <= low) & (run_high >= high))
        if not free or occupancy.settle_ends(layer.level, width, net, track, low, high, low, high) != (low, high):
            where = "an end lies where the corner rules forbid it" if free else "another shape is in the way"
            return [("track_taken", f"{layer.name} track {track} is not free over {low}-{high} at width {width}: "
                                    f"{where}")]
        return []

    def _via_reasons(self, entry, occupancy, straps):
        reasons = self._net_reasons(entry)
        if reasons:
            return reasons
        record, snapshot = entry.record, self.snapshot
        net = snapshot.net_id[record["net"]]
        strap_levels = {snapshot.layer(strap.record["layer"]).level for strap in straps
                        if strap.record["layer"] in {layer.name for layer in snapshot.layers}}
        stack = [other for other in self.members[record["candidate"]]
                 if other.kind == "via" and tuple(other.record["at"]) == tuple(record["at"])]
        metal = _rows(self.metal[id(entry)], 5)
        if len(stack) > 1:
            far = RAIL_LEVEL
        else:
            others = [int(level) for level in metal[:, 0] if int(level) not in strap_levels]
            far = others[0] if others else None

        # Only the landing pads add metal: the rest lies inside the strap or the wire that the via ties to.
        pads = metal[~np.isin(metal[:, 0], [*strap_levels, *([] if far is None else [far])])]
        reasons = self._fixed_reasons(entry, pads)
        for row in pads:
            level = int(row[0])
            verdict = occupancy.check(level, row[None, 1:], net)
            if not verdict.ok[0]:
                nets = sorted(snapshot.net_name[other] for other in verdict.rips[0])
                what = f"net {', '.join(nets)}" if nets else "a shape that is not an ordinary signal wire"
                reasons.append(("landing_blocked", f"the landing pad on {snapshot.layer(level).name} at "
                                                   f"{_box_text(row[1:])} breaks a spacing rule against {what}"))
                break
        builder = self.builder
        for row in _rows(self.cut_rows[id(entry)], 5):
            cut = snapshot.cut(int(row[0]))
            if not occupancy.check_cuts(cut.level, row[None, 1:], builder.clearance(cut))[0]:
                reasons.append(("landing_blocked", f"the {cut.name} cut at {_box_text(row[1:])} comes within "
                                                   f"{builder.clearance(cut)} of another cut"))
                break

        # the far end must lie on one of the net's own wires
        if far is not None:
            wires = self.supply_wires.get((net, far), np.zeros((0, 4), np.int64))
            for row in metal[metal[:, 0] == far]:
                if not _inside(row[1:], wires):
                    reasons.append(("landing_gone", f"no {record['net']} wire on {snapshot.layer(far).name} holds "
                                                    f"the via's metal at ({record['at'][0]}, {record['at'][1]})"))
                    break
        return reasons

    def _reroute_reasons(self, entry, occupancy, start):
        record, snapshot = entry.record, self.snapshot
        found = self.measured.get(id(entry), {})
        net = record["net"]
        if net not in snapshot.net_id or not found.get("exists"):
            return [("net_gone", f"no net {net} in the revised start")]
        if found.get("supply") or snapshot.net_type[snapshot.net_id[net]] in ("POWER", "GROUND"):
            return [("net_gone", f"{net} is a supply net in the revised start")]
        reasons = []
        net_id = snapshot.net_id[net]
        metal = _rows(found["metal"], 5)
        # Rerouted wiring meets other nets at the router's own spacing, as the run's sessions left it, so only the
        # guard of added supply metal is kept off protected wires.
        if net_id in self.protected:
            reasons.append(("protected", f"{net} is protected in the revised start"))
        if net in self.guarded:
            reasons.append(("guarded_net", f"{net} has {self.slack[net]:.4f} ns of slack, under the guard of "
                                           f"{self.guard_ns:g} ns"))
        if found["named"] and found["named"] != found["pins"]:
            reasons.append(("net_changed", f"the wiring names the pins {', '.join(found['named'])}, the net holds "
                                           f"{', '.join(found['pins'])}"))
        elif found["untouched"]:
            reasons.append(("net_changed", f"the wiring touches no shape of {', '.join(found['untouched'][:3])}"))
        if text := self._blocked_wiring(metal, _rows(found["cuts"], 5), net_id, occupancy, start):
            reasons.append(("wiring_blocked", text))
        return reasons

    def _blocked_wiring(self, metal, cuts, net_id, occupancy, start):
        """Where the wiring's metal overlaps or comes closer than the layer's minimum spacing to another net's
        shape, or a cut closer than the cut layer's spacing to another net's cut; empty when nowhere."""
        snapshot = self.snapshot
        for level in sorted(set(metal[:, 0].tolist()) & set(occupancy.layers)):
            data = occupancy.layers[level]
            mine = metal[metal[:, 0] == level, 1:]
            spacing = snapshot.layer(level).min_spacing
            first, second = data["index"].near(mine, spacing)
            other = ~data["hard"][second] & (data["net"][second] != net_id)
            first, second = first[other], second[other]
            a, b = mine[first], data["box"][second]
            close = _closer(a, b, spacing)
            if close.any():
                index = int(np.flatnonzero(close)[0])
                owner = int(data["net"][second[index]])
                name = snapshot.net_name.get(owner, "an obstruction") if owner >= 0 else "an obstruction"
                return (f"{snapshot.layer(level).name} metal at {_box_text(a[index])} within {spacing} of "
                        f"{name}")
        shapes = start.cut_shapes
        for level in sorted(set(cuts[:, 0].tolist())):
            cut = snapshot.cut(level)
            theirs = shapes[(shapes[:, 1] == level) & (shapes[:, 0] != net_id)]
            mine = cuts[cuts[:, 0] == level, 1:]
            first, second = BoxIndex(theirs[:, 2:6]).near(mine, cut.spacing)
            close = _closer(mine[first], theirs[second, 2:6], cut.spacing)
            if close.any():
                index = int(np.flatnonzero(close)[0])
                return f"{cut.name} cut at {_box_text(mine[first[index]])} within {cut.spacing} of another net's cut"
        return ""

    def _neighbours(self, key):
        """The signal nets beside the candidate's strap in um, as the candidates of a run count them: beside it on
        its own layer (the generator's count), then near it on the layers around (the driver's)."""
        if self._coupling is None:
            from .driver import _couple

            snapshot, occupancy = self.snapshot, self._plain_occupancy()
            names = {layer.name for layer in snapshot.layers}
            built = {}
            for name in self.order:
                straps = [entry for entry in self.members[name] if entry.kind == "strap"]
                if straps and straps[0].record["layer"] in names and straps[0].record["net"] in snapshot.net_id:
                    built[name] = self._candidate(name, straps[:1], [])
            groups = {}
            for candidate in built.values():
                box = candidate.straps[0].box
                groups.setdefault((candidate.straps[0].layer, min(box[2] - box[0], box[3] - box[1]), candidate.net),
                                  []).append(candidate)
            for (layer_name, width, net), members in groups.items():
                layer = snapshot.layer(layer_name)
                found = occupancy.neighbours(layer.level, [one.straps[0].box for one in members], snapshot.net_id[net],
                                             int(layer.spacing(width)) + layer.track_pitch)
                for candidate, lengths in zip(members, found):
                    candidate.neighbours = {snapshot.net_name[other]: length / snapshot.dbu
                                            for other, length in sorted(lengths.items())}
            _couple(snapshot, list(built.values()))
            self._coupling = {name: candidate.neighbours for name, candidate in built.items()}
        return self._coupling.get(key, {})

    # the kept state

    def _candidate(self, key, straps, vias):
        """A candidate of the given strap and via entries, as the generator builds one."""
        snapshot = self.snapshot
        first = straps[0].record
        layer = snapshot.layer(first["layer"])
        box = tuple(int(value) for value in first["box"])
        width = min(box[2] - box[0], box[3] - box[1])
        strap_levels = {snapshot.layer(entry.record["layer"]).level for entry in straps}
        points, metal, cuts, reach = [], [], [], []
        for entry in straps:
            metal.extend(self.metal[id(entry)])
            reach.extend(self.metal[id(entry)])
        for entry in vias:
            at = tuple(entry.record["at"])
            if at not in points:
                points.append(at)
            stacked = sum(tuple(other.record["at"]) == at for other in vias) > 1
            for row in self.metal[id(entry)]:
                reach.append(row)
                if stacked and row[0] not in strap_levels and row[0] != RAIL_LEVEL and tuple(row) not in metal:
                    metal.append(tuple(row))
            cuts.extend(self.cut_rows[id(entry)])
        reach = _rows(reach, 5)
        region = (int(reach[:, 1].min()), int(reach[:, 2].min()), int(reach[:, 3].max()), int(reach[:, 4].max()))
        names = {entry.record["via"] for entry in vias}
        definitions = [self.definitions[name] for name in sorted(names) if name in self.definitions]
        return Candidate(key, first["net"], [Strap(entry.record["net"], entry.record["layer"],
                                                   tuple(int(value) for value in entry.record["box"]))
                                             for entry in straps],
                         [self.via_of[id(entry)] for entry in vias], definitions, [], {}, layer.tracks_taken(width),
                         region, points, [tuple(int(value) for value in row) for row in metal],
                         [tuple(int(value) for value in row) for row in cuts])

    def _build(self):
        """The kept candidates, each ripping the nets of the kept reroutes whose revised wiring its metal meets,
        and the kept reroutes."""
        from .reroute import _meeting

        snapshot = self.snapshot
        shapes = snapshot.shapes
        self.reroutes = {}
        for entry in self.entries:
            if entry.kind == "reroute" and entry.status == "kept":
                found = self.measured[id(entry)]
                self.reroutes[entry.record["net"]] = {
                    "owner": entry.record["candidate"], "wiring": entry.record["wiring"],
                    "shapes": [tuple(row) for row in found["metal"]], "cuts": [tuple(row) for row in found["cuts"]]}
        revised = []
        for net in self.reroutes:
            rows = shapes[(shapes[:, 0] == snapshot.net_id[net]) & (shapes[:, 6] == SIGNAL_WIRE)][:, 1:6]
            revised.append((net, [tuple(int(value) for value in row) for row in rows]))
        for key in self.order:
            members = [entry for entry in self.members[key] if entry.status == "kept"]
            straps = [entry for entry in members if entry.kind == "strap"]
            if not straps:
                continue
            candidate = self._candidate(key, straps, [entry for entry in members if entry.kind == "via"])
            candidate.neighbours = dict(self._neighbours(key))
            rips = _meeting(snapshot, candidate.shapes, revised) if revised else set()
            rips |= {net for net, entry in self.reroutes.items() if entry["owner"] == key}
            candidate.rips = sorted(rips)
            self.candidates.append(candidate)
        self.ids = [candidate.id for candidate in self.candidates]

    # the earlier run's decisions

    def refused(self):
        """(reverted, dropped for a failed reroute) candidate ids of the earlier run, empty without decisions."""
        if self.decisions is None:
            return [], []
        return list(self.decisions["reverted"]), list(self.decisions["reroute"])

    def tightened(self):
        """{net: factor} of the coupling budgets that the earlier run's re-timing tightened, for the nets that the
        revised start still has."""
        if self.decisions is None:
            return {}
        return {net: factor for net, factor in self.decisions["tightened"].items() if net in self.snapshot.net_id}

    def decided(self):
        """The earlier run's decisions in a sentence, for run.log and reapply.rpt."""
        decisions = self.decisions
        if decisions is None and self.recorded is not None:
            return ("the list's decisions were made on another start, so its reverts, its refusals for failed reroutes, "
                    "its tightened budgets and its stop are not carried, and this run's own re-timing decides")
        if decisions is None:
            return "the list records no decisions of its run"
        if decisions["stop"] == "reverted":
            state = f"is the one that its run timed in round {decisions['round']} after its last reverts"
        else:
            state = f"is from round {decisions['round']} of its run, whose selection call ended on {decisions['stop']}"
        return (f"the list's state {state}; that run reverted {len(decisions['reverted'])} candidates after "
                f"re-timing, dropped {len(decisions['reroute'])} for a failed reroute and tightened the coupling "
                f"budgets of {len(decisions['tightened'])} nets ({len(self.tightened())} of them in the revised start)")

    def judge(self, short):
        """Record whether the earlier run's stop stands, given where the kept state is worse than the list's
        figures (Selection.short_of), and return that in a sentence."""
        self.stands = self.decisions is not None and not short
        if self.decisions is None:
            self.standing = "the method starts with a selection call, as run does"
        elif self.stands:
            self.standing = ("the kept state is nowhere worse than the list's figures by more than the benefit floor, "
                             "so the earlier run's stop stands and the first round makes no selection")
        else:
            self.standing = (f"the kept state is worse than the list's figures ({'; '.join(short[:4])}"
                             + (f"; {len(short) - 4} more" if len(short) > 4 else "")
                             + "), so the first round makes a selection call")
        return self.standing

    # the method's side

    def join(self, offered, log):
        """The kept candidates ahead of the offered ones; an offered candidate with a kept one's id gives way."""
        ids = set(self.ids)
        same = sum(candidate.id in ids for candidate in offered)
        log(f"{len(self.candidates)} kept candidates join the {len(offered)} offered ({same} of those are the same "
            f"straps and give way)")
        return list(self.candidates) + [candidate for candidate in offered if candidate.id not in ids]

    def stand(self, wiring, selection, offered):
        """Put the kept reroutes into the standing reroutes, for the checker of the first router call, and make
        every offered candidate whose metal or cuts would meet their wiring conflict with their groups."""
        from .reroute import conflicting, groups

        used = set()
        for net, entry in self.reroutes.items():
            wiring.kept[net] = dict(entry)
            used |= {step[1] for step in entry["wiring"] if step[0] == "via"}
        wiring.via_defs.extend(self.definitions[name] for name in sorted(used) if name in self.definitions)
        wiring.check = sorted(set(wiring.check) | set(self.reroutes))
        if not self.reroutes:
            return
        members = {key: group for group in groups(self.candidates) for key in group}
        ids = set(self.ids)
        pairs = conflicting(self.snapshot, [candidate for candidate in offered if candidate.id not in ids],
                            {net: entry["shapes"] for net, entry in self.reroutes.items()},
                            {net: entry["cuts"] for net, entry in self.reroutes.items()},
                            {net: entry["owner"] for net, entry in self.reroutes.items()}, members)
        selection.add_conflicts(pairs)
        self.log(f"{len(pairs)} offered candidates meet the kept reroutes' wiring and conflict with their groups")

    def first(self, chosen):
        """The chosen candidates with the kept ones first, in the order of the given list."""
        ids = set(self.ids)
        return [candidate for candidate in chosen if candidate.id in ids] + \
            [candidate for candidate in chosen if candidate.id not in ids]

    def report(self, folder, accepted, selection, log):
        """Mark what became of each record that passed the checks, write reapply.rpt into folder, and return the
        figures.json object."""
        written = [json.loads(line) for line in (Path(folder) / "changes.jsonl").read_text().splitlines() if line.strip()]
        output = set()
        for record in written:
            if record["type"] == "strap":
                output.add(("strap", record["candidate"], record["net"], record["layer"], tuple(record["box"])))
            elif record["type"] == "via":
                output.add(("via", record["candidate"], record["net"], record["via"], tuple(record["at"])))
            elif record["type"] == "reroute":
                output.add(("reroute", record["candidate"], record["net"], json.dumps(record["wiring"])))
        accepted = set(accepted)
        for entry in self.entries:
            if entry.status != "kept":
                continue
            record = entry.record
            if entry.kind == "strap":
                key = ("strap", record["candidate"], record["net"], record["layer"], tuple(record["box"]))
            elif entry.kind == "via":
                key = ("via", record["candidate"], record["net"], record["via"], tuple(record["at"]))
            else:
                key = ("reroute", record["candidate"], record["net"], json.dumps(record["wiring"]))
            if key in output:
                continue
            # set_slack forgets the timing refusals of candidates not chosen, but reverted keeps them
            key = record["candidate"]
            if key in selection.reverted or not accepted:
                reason = "timing"
            elif selection.refused.get(key) == "reroute" or key in accepted:
                reason = "reroute"
            else:
                reason = "widened"
            entry.status, entry.reason = "removed", reason
            entry.detail = {"timing": "reverted after re-timing", "reroute": "a reroute failed or the checker marked it",
                            "widened": "swapped for a wider strap on the same track"}[reason]

        records = {kind: sum(entry.kind == kind for entry in self.entries) for kind in KINDS}
        figures = {
            "changes": str(self.given.path),
            "records": records,
            "passes": self.passes,
            "checked": sum(entry.status != "dropped" for entry in self.entries),
            "dropped": {reason: sum(entry.reason == reason for entry in self.entries if entry.status == "dropped")
                        for reason in REASONS},
            "removed": {reason: sum(entry.reason == reason for entry in self.entries if entry.status == "removed")
                        for reason in REMOVALS},
            "kept": sum(entry.status == "kept" for entry in self.entries),
            "by_kind": {kind: {status: sum(entry.kind == kind and entry.status == status for entry in self.entries)
                               for status in ("kept", "dropped", "removed")} for kind in KINDS},
        }
        ids = set(self.ids)
        kept_reroutes = {(entry.record["net"], json.dumps(entry.record["wiring"])) for entry in self.entries
                         if entry.kind == "reroute" and entry.status == "kept"}
        figures["added"] = {
            "candidates": len({record["candidate"] for record in written
                               if record["type"] in KINDS and record["candidate"] not in ids}),
            "straps": sum(record["type"] == "strap" and record["candidate"] not in ids for record in written),
            "vias": sum(record["type"] == "via" and record["candidate"] not in ids for record in written),
            "reroutes": sum(record["type"] == "reroute"
                            and (record["net"], json.dumps(record["wiring"])) not in kept_reroutes for record in written),
        }
        lines = [f"# reapply of {self.given.path}",
                 f"# onto {self.run.odb} ({self.snapshot.info.get('design')})",
                 f"# records {records['strap']} straps, {records['via']} vias, {records['reroute']} reroutes; "
                 f"{figures['passes']} passes of the checks",
                 f"# kept {figures['kept']}, dropped {sum(figures['dropped'].values())}, removed "
                 f"{sum(figures['removed'].values())}; added {figures['added']['candidates']} candidates",
                 f"# {self.decided()}", f"# {self.standing}"]
        lines += [entry.line_text() for entry in self.entries]
        (Path(folder) / "reapply.rpt").write_text("\n".join(lines) + "\n")
        log(f"reapply: {figures['kept']} records kept, {sum(figures['dropped'].values())} dropped, "
            f"{sum(figures['removed'].values())} removed by the method; reapply.rpt written")
        return figures


def _closer(a, b, spacing):
    """Whether boxes a and b [K, 4] overlap or lie closer than spacing, measured corner to corner."""
    dx = np.maximum(np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]), 0)
    dy = np.maximum(np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]), 0)
    return dx * dx + dy * dy < spacing * spacing
