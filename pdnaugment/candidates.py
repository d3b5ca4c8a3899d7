"""Candidate straps on free tracks of M3 to M7, each tied to its own net's grid at two points or more."""

from dataclasses import dataclass

import numpy as np

from .model import Candidate, Strap, Via
from .occupancy import SHIFT, BoxIndex, Occupancy, breaks, ragged, rule_reach
from .snapshot import SUPPLY_WIRE
from .vias import ViaBuilder

LAYERS = ("M3", "M4", "M5", "M6", "M7")
RAIL_LEVEL = 2


@dataclass
class Pattern:
    """The vias of one kind of tie, all centred on the tie's point, and its landing pads relative to it.

    ``added`` is the metal that the tie adds outside the strap and the wire it ties to: its landing pads.
    """

    vias: list  # ViaDef from the bottom up
    pads: list  # (level, box relative to the point)
    grid: bool  # a direct tie to the next layer's wire, not a stack
    metal: np.ndarray = None  # [k, 5] level and box of all its metal, relative
    cuts: np.ndarray = None  # [m, 5] cut level and box of all its cuts, relative
    added: np.ndarray = None  # [p, 5] level and box of its landing pads, relative

    def __post_init__(self):
        metal, cuts = [], []
        for via in self.vias:
            level = int(via.cut[1:])
            metal.append((level, *via.metal((0, 0), "bottom")))
            metal.append((level + 1, *via.metal((0, 0), "top")))
            cuts.extend((level, *box) for box in via.cut_boxes((0, 0)))
        metal.extend((level, *box) for level, box in self.pads)
        self.metal = np.array(metal, np.int64).reshape(-1, 5)
        self.cuts = np.array(cuts, np.int64).reshape(-1, 5)
        self.added = np.array([(level, *box) for level, box in self.pads], np.int64).reshape(-1, 5)


class Ties:
    """The ties of straps of one net, level and width: one row per tie, sorted by track and position."""

    def __init__(self, parts, patterns):
        self.patterns = patterns
        names = ("track", "low", "high", "centre", "x", "y", "pattern")
        if parts:
            for index, name in enumerate(names):
                setattr(self, name, np.concatenate([part[index] for part in parts]).astype(np.int64))
        else:
            for name in names:
                setattr(self, name, np.zeros(0, np.int64))
        self.legal = np.ones(len(self.track), bool)
        self.rips = [frozenset()] * len(self.track)

    def __len__(self):
        return len(self.track)

    def take(self, keep):
        chosen = np.flatnonzero(keep)
        for name in ("track", "low", "high", "centre", "x", "y", "pattern", "legal"):
            setattr(self, name, getattr(self, name)[chosen])
        self.rips = [self.rips[index] for index in chosen.tolist()]


class Generator:
    """Builds candidates from a snapshot. The occupancy decides where straps, pads and cuts may go."""

    def __init__(self, snapshot, occupancy=None, protect=(), guard_um=0.1, keep_clear_over_pins=True):
        self.snapshot = snapshot
        self.occupancy = occupancy or Occupancy(snapshot, protect, guard_um, keep_clear_over_pins)
        self.builder = ViaBuilder(snapshot)
        self._patterns = {}

    # grid of a net

    def wires(self, net, level):
        """Boxes [N, 4] of the net's wires on a level that run along the level's own direction."""
        shapes = self.snapshot.shapes
        net_id = self.snapshot.net_id[net]
        boxes = shapes[(shapes[:, 0] == net_id) & (shapes[:, 1] == level) & (shapes[:, 6] == SUPPLY_WIRE), 2:6]
        if self.snapshot.layer(level).horizontal:
            return boxes[(boxes[:, 2] - boxes[:, 0]) > (boxes[:, 3] - boxes[:, 1])]
        return boxes[(boxes[:, 3] - boxes[:, 1]) > (boxes[:, 2] - boxes[:, 0])]

    def grid_pitch(self, net):
        """The pitch of the net's upper mesh: the median step between its parallel straps on M3 to M7."""
        steps = []
        for level in range(3, 8):
            boxes = self.wires(net, level)
            if len(boxes) < 2:
                continue
            axis = 1 if self.snapshot.layer(level).horizontal else 0
            centres = np.unique((boxes[:, axis] + boxes[:, axis + 2]) // 2)
            steps.extend(np.diff(centres).tolist())
        return int(np.median(steps)) if steps else 5 * self.snapshot.dbu

    # kinds of tie

    def _pattern(self, key, build):
        if key not in self._patterns:
            built = build()
            self._patterns[key] = None if built is None else (len(self._patterns), built)
        return self._patterns[key]

    def _grid_pattern(self, level, other, width, wire_width):
        def build():
            layer = self.snapshot.layer(level)
            bottom, top = min(level, other), max(level, other)
            x_extent, y_extent = (wire_width, width) if layer.horizontal else (width, wire_width)
            via = self.builder.tie(bottom, x_extent, y_extent, self.snapshot.layer(bottom).horizontal,
                                   wire_width if bottom == other else width, wire_width if top == other else width)
            return None if via is None else Pattern([via], [], True)
        return self._pattern(("grid", level, other, width, wire_width), build)

    def _stack_pattern(self, level, width, rail_width):
        def build():
            built = self.builder.stack(level, RAIL_LEVEL, width, rail_width)
            if built is None:
                return None
            vias, pads = built
            return Pattern(vias, [(pad_level, (-(size[0] // 2), -(size[1] // 2), size[0] // 2, size[1] // 2))
                                  for pad_level, size in sorted(pads.items())], False)
        return self._pattern(("stack", level, width, rail_width), build)

    # ties

    def ties(self, net, level, width, tracks):
        """Every tie of straps of a net on the given track indices: direct ties to its wires on the levels next
        to it, and via stacks down to its rails from a vertical strap above M3."""
        layer = self.snapshot.layer(level)
        along = (0, 2) if layer.horizontal else (1, 3)
        parts = []

        def add(rows, track, wires, pattern):
            index, built = pattern
            centre = (wires[rows, along[0]] + wires[rows, along[1]]) // 2
            cross = layer.tracks[track]
            x, y = (centre, cross) if layer.horizontal else (cross, centre)
            own = built.metal[built.metal[:, 0] == level][0]
            low, high = (own[1], own[3]) if layer.horizontal else (own[2], own[4])
            parts.append((track, centre + low, centre + high, centre, x, y, np.full(len(track), index)))

        for other in (level - 1, level + 1):
            if not RAIL_LEVEL <= other <= 7 or (other == RAIL_LEVEL and level != RAIL_LEVEL + 1):
                continue
            wires = self.wires(net, other)
            if len(wires) == 0:
                continue
            cross0, cross1 = (1, 3) if layer.horizontal else (0, 2)
            wire_width = wires[:, along[1]] - wires[:, along[0]]
            for value in np.unique(wire_width).tolist():
                if value % 2:
                    continue
                pattern = self._grid_pattern(level, other, width, value)
                if pattern is None:
                    continue
                chosen = np.flatnonzero(wire_width == value)
                theirs = pattern[1].metal[pattern[1].metal[:, 0] == other][0, 1:]
                span = (theirs[1], theirs[3]) if layer.horizontal else (theirs[0], theirs[2])
                low = np.searchsorted(layer.tracks, wires[chosen, cross0] - span[0], "left")
                high = np.searchsorted(layer.tracks, wires[chosen, cross1] - span[1], "right")
                rows, track = ragged(low, high)
                keep = np.isin(track, tracks)
                add(chosen[rows[keep]], track[keep], wires, pattern)

        if not layer.horizontal and level > RAIL_LEVEL + 1:
            rails = self.wires(net, RAIL_LEVEL)
            height = rails[:, 3] - rails[:, 1]
            for value in np.unique(height).tolist():
                if value % 2:
                    continue
                pattern = self._stack_pattern(level, width, value)
                if pattern is None:
                    continue
                chosen = np.flatnonzero(height == value)
                bottom = pattern[1].metal[pattern[1].metal[:, 0] == RAIL_LEVEL][0, 1:]
                low = np.searchsorted(layer.tracks, rails[chosen, 0] - bottom[0], "left")
                high = np.searchsorted(layer.tracks, rails[chosen, 2] - bottom[2], "right")
                rows, track = ragged(low, high)
                keep = np.isin(track, tracks)
                add(chosen[rows[keep]], track[keep], rails, pattern)
        return Ties(parts, {entry[0]: entry[1] for entry in self._patterns.values() if entry is not None})

    def judge(self, net, ties):
        """Mark each tie legal, or list the signal nets that block its pads, or drop it (cuts, pads that
        something other than ordinary signal wiring blocks)."""
        net_id = self.snapshot.net_id[net]
        ok = np.ones(len(ties), bool)
        blocked = np.zeros(len(ties), bool)
        rips = [set() for _ in range(len(ties))]
        for number in np.unique(ties.pattern).tolist():
            members = np.flatnonzero(ties.pattern == number)
            pattern = ties.patterns[number]
            offset = np.stack([ties.x[members], ties.y[members], ties.x[members], ties.y[members]], 1)
            for level in np.unique(pattern.cuts[:, 0]).tolist():
                relative = pattern.cuts[pattern.cuts[:, 0] == level, 1:]
                boxes = (offset[:, None, :] + relative[None, :, :]).reshape(-1, 4)
                clearance = self.builder.clearance(self.snapshot.cut(level))
                passed = self.occupancy.check_cuts(level, boxes, clearance).reshape(len(members), -1).all(1)
                ok[members[~passed]] = False
            for level, relative in pattern.pads:
                verdict = self.occupancy.check(level, offset + np.array(relative), net_id)
                ok[members[verdict.hard]] = False
                blocked[members[~verdict.ok]] = True
                for member, nets in zip(members.tolist(), verdict.rips):
                    rips[member] |= nets
        ties.legal = ok & ~blocked
        ties.rips = [frozenset(found) if ok[index] and blocked[index] else frozenset() for index, found in enumerate(rips)]
        ties.take(ties.legal | np.array([bool(found) for found in ties.rips], bool))

    # candidates

    def generate(self, nets=None, layers=LAYERS, widths=None, region=None, spans=("pitch", "run"), stride=None,
                 max_taken=7, limit=50000):
        """Candidates of every supply net (or those named) on the given layers.

        widths maps a layer name to the strap widths to try (default: width-table values over an odd number of
        tracks that take at most max_taken tracks). region (x0, y0, x1, y1) keeps only straps on tracks inside
        it. spans picks the lengths: 'pitch' for one grid pitch between ties to the grid (or one pitch window of
        stacks), 'run' for all legal ties of a whole free run. stride keeps one track in so many; by default it is
        chosen for each layer so that the estimated count stays near limit, each layer getting an equal share
        of what the others leave.
        """
        combos = []
        for net in nets or self.snapshot.supplies():
            pitch = self.grid_pitch(net)
            for name in layers:
                layer = self.snapshot.layer(name)
                for width in (widths or {}).get(name, layer.strap_widths(max_taken)):
                    combos.append((net, layer, width, pitch))
        strides = {name: stride or 1 for name in layers}
        if stride is None and limit:
            estimate = {name: 0 for name in layers}
            for net, layer, width, pitch in combos:
                estimate[layer.name] += self._estimate(net, layer, width, region, spans, pitch)
            strides = _shares(estimate, limit)
        candidates = []
        for net, layer, width, pitch in combos:
            candidates.extend(self._layer(net, layer, width, region, spans, pitch, strides[layer.name]))
        return candidates

    def _estimate(self, net, layer, width, region, spans, pitch):
        """About how many candidates a net, layer and width give on every track."""
        run_track, run_low, run_high = self._runs(self.snapshot.net_id[net], layer, width, region, 1)
        steps = []
        for other in (layer.level - 1, layer.level + 1):
            if RAIL_LEVEL <= other <= 7 and (other != RAIL_LEVEL or layer.level == RAIL_LEVEL + 1):
                wires = self.wires(net, other)
                axis = 1 if self.snapshot.layer(other).horizontal else 0
                centres = np.unique((wires[:, axis] + wires[:, axis + 2]) // 2)
                steps.extend(np.diff(centres).tolist())
        step = min(pitch, int(np.median(steps))) if steps else pitch
        windows = (run_high - run_low) // max(step, 1)
        return int((windows.sum() if "pitch" in spans else 0) + (len(run_track) if "run" in spans else 0))

    def _runs(self, net_id, layer, width, region, stride):
        run_track, run_low, run_high = self.occupancy.free_runs(layer.level, width, net_id)
        keep = run_track % max(stride, 1) == 0
        if region is not None:
            cross = layer.tracks[run_track]
            if layer.horizontal:
                keep &= (cross >= region[1]) & (cross <= region[3]) & (run_high > region[0]) & (run_low < region[2])
            else:
                keep &= (cross >= region[0]) & (cross <= region[2]) & (run_high > region[1]) & (run_low < region[3])
        return run_track[keep], run_low[keep], run_high[keep]

    def _layer(self, net, layer, width, region, spans, pitch, stride):
        level = layer.level
        net_id = self.snapshot.net_id[net]
        run_track, run_low, run_high = self._runs(net_id, layer, width, region, stride)
        if len(run_track) == 0:
            return []
        ties = self.ties(net, level, width, np.unique(run_track))
        if not len(ties):
            return []

        # ties inside a free run
        keys = run_track * SHIFT + run_low
        slot = np.searchsorted(keys, ties.track * SHIFT + ties.low, "right") - 1
        safe = np.maximum(slot, 0)
        ties.take((slot >= 0) & (run_track[safe] == ties.track) & (ties.high <= run_high[safe]))
        self.judge(net, ties)
        slot = np.searchsorted(keys, ties.track * SHIFT + ties.low, "right") - 1
        order = np.lexsort((ties.centre, slot))
        slot = slot[order]
        starts = np.flatnonzero(np.r_[True, slot[1:] != slot[:-1]]) if len(slot) else np.zeros(0, np.int64)
        ends = np.r_[starts[1:], len(slot)]

        found = []
        for start, end in zip(starts.tolist(), ends.tolist()):
            run = int(slot[start])
            bounds = (int(run_track[run]), int(run_low[run]), int(run_high[run]))
            found.extend(self._spans(net, layer, width, ties, order[start:end], spans, pitch, bounds))

        # signal nets beside each strap
        reach = int(layer.spacing(width)) + layer.track_pitch
        beside = self.occupancy.neighbours(level, [candidate.straps[0].box for candidate in found], net_id, reach)
        for candidate, nets in zip(found, beside):
            candidate.neighbours = {self.snapshot.net_name[other]: length / self.snapshot.dbu
                                    for other, length in sorted(nets.items())}
        return found

    def _spans(self, net, layer, width, ties, members, spans, pitch, run):
        legal = members[ties.legal[members]]
        if len(legal) < 2:
            return []
        chosen = {}
        if "run" in spans:
            chosen[(int(ties.low[legal[0]]), int(ties.high[legal[-1]]))] = legal
        if "pitch" in spans:
            anchors = legal[[ties.patterns[number].grid for number in ties.pattern[legal].tolist()]]
            windows = []
            if len(anchors) >= 2:
                for first, second in zip(anchors[:-1].tolist(), anchors[1:].tolist()):
                    inside = (ties.centre[legal] >= ties.centre[first]) & (ties.centre[legal] <= ties.centre[second])
                    windows.append(legal[inside])
            else:
                bucket = (ties.centre[legal] - ties.centre[legal[0]]) // pitch
                windows = [legal[bucket == value] for value in np.unique(bucket).tolist()]
            for window in windows:
                if len(window) >= 2:
                    chosen.setdefault((int(ties.low[window[0]]), int(ties.high[window[-1]])), window)
        built = []
        ripping = members[[bool(ties.rips[index]) for index in members.tolist()]]
        track, run_low, run_high = run
        net_id = self.snapshot.net_id[net]
        for (low, high), window in sorted(chosen.items()):
            settled = self.occupancy.settle_ends(layer.level, width, net_id, track, low, high, run_low, run_high)
            if settled is None:
                continue
            low, high = settled
            # two ties at one crossing make a stub, not a strap
            if high - low < max(2 * width, 4 * layer.track_pitch):
                continue
            built.append(self._candidate(net, layer, width, low, high, ties, window, frozenset()))
            extra = ripping[(ties.low[ripping] >= low) & (ties.high[ripping] <= high)]
            if len(extra):
                rips = frozenset().union(*(ties.rips[index] for index in extra.tolist()))
                both = np.concatenate([window, extra])
                both = both[np.argsort(ties.centre[both], kind="stable")]
                built.append(self._candidate(net, layer, width, low, high, ties, both, rips))
        return built

    def _candidate(self, net, layer, width, low, high, ties, members, rips):
        centre = int(layer.tracks[ties.track[members[0]]])
        half = width // 2
        box = (low, centre - half, high, centre + half) if layer.horizontal else (centre - half, low, centre + half, high)
        vias, via_defs, metal, cuts, points = [], {}, [np.array([[layer.level, *box]], np.int64)], [], []
        reach = [metal[0]]
        for index in members.tolist():
            pattern = ties.patterns[int(ties.pattern[index])]
            at = (int(ties.x[index]), int(ties.y[index]))
            points.append(at)
            for via in pattern.vias:
                vias.append(Via(net, via.name, at, via.bottom, via.top, via.cuts))
                if not via.tech_via:
                    via_defs[via.name] = via.record()
            offset = np.array([0, at[0], at[1], at[0], at[1]], np.int64)
            metal.append(pattern.added + offset)
            cuts.append(pattern.cuts + offset)
            reach.append(pattern.metal + offset)
        metal = np.concatenate(metal)
        cuts = np.concatenate(cuts)
        reach = np.concatenate(reach)
        region = (int(reach[:, 1].min()), int(reach[:, 2].min()), int(reach[:, 3].max()), int(reach[:, 4].max()))
        taken = layer.tracks_taken(width)
        name = f"{net}:{layer.name}:{int(ties.track[members[0]])}:{low}-{high}:w{width}" + (":rip" if rips else "")
        return Candidate(name, net, [Strap(net, layer.name, box)], vias, list(via_defs.values()),
                         sorted(self.snapshot.net_name[other] for other in rips), {}, taken, region, points, metal, cuts)


def generate(snapshot, nets=None, layers=LAYERS, widths=None, region=None, spans=("pitch", "run"), protect=(),
             guard_um=0.1, keep_clear_over_pins=True, occupancy=None, stride=None, max_taken=7, limit=50000):
    """Candidates of a snapshot's supply nets; see Generator.generate."""
    generator = Generator(snapshot, occupancy, protect, guard_um, keep_clear_over_pins)
    return generator.generate(nets, layers, widths, region, spans, stride, max_taken, limit)


def _shares(estimate, limit):
    """Strides per layer that bring the estimated counts near limit, sharing it equally between layers."""
    strides = {name: 1 for name in estimate}
    left, open_layers = float(limit), sorted(estimate, key=lambda name: estimate[name])
    while open_layers:
        share = left / len(open_layers)
        name = open_layers.pop(0)
        if estimate[name] <= share:
            left -= estimate[name]
            continue
        strides[name] = int(np.ceil(estimate[name] / max(share, 1.0)))
        left -= estimate[name] / strides[name]
    return strides


def conflicts(snapshot, candidates):
    """Pairs (i, j), i < j, of candidates that may not be added together: their metal breaks spacing or
    overlaps on a layer, or their cuts stand too close. Shapes that several candidates share (a tie that a whole
    run and a pitch span both use) are compared once."""
    builder = ViaBuilder(snapshot)
    count = len(candidates)
    keys = []
    for attribute, is_cut in (("shapes", False), ("cuts", True)):
        parts = [np.asarray(getattr(candidate, attribute), np.int64).reshape(-1, 5) for candidate in candidates]
        if not parts or not sum(len(part) for part in parts):
            continue
        owner = np.repeat(np.arange(count), [len(part) for part in parts])
        shape = np.concatenate(parts)
        for level in np.unique(shape[:, 0]).tolist():
            mine = shape[:, 0] == level
            unique, inverse = np.unique(shape[mine, 1:], axis=0, return_inverse=True)
            inverse = inverse.reshape(-1)
            owners = owner[mine]
            order = np.argsort(inverse, kind="stable")
            holders, starts = owners[order], np.searchsorted(inverse[order], np.arange(len(unique) + 1))
            if is_cut:
                reach = builder.clearance(snapshot.cut(level))
            else:
                layer = snapshot.layer(level)
                reach = rule_reach(layer) + 1
            first, second = BoxIndex(unique).near(unique, reach)
            if not is_cut:
                first, second = _breaks(snapshot.layer(level), unique, first, second)
            else:
                a, b = unique[first], unique[second]
                dx = np.maximum(np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]), 0)
                dy = np.maximum(np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]), 0)
                close = (dx * dx + dy * dy < reach * reach) | ((dx == 0) & (dy == 0))
                first, second = first[close], second[close]
            # a shape against itself stands for the candidates that share it, which overlap
            rows, slots = ragged(starts[first], starts[first + 1])
            left = holders[slots]
            pair_rows, other_slots = ragged(starts[second[rows]], starts[second[rows] + 1])
            a, b = left[pair_rows], holders[other_slots]
            different = a != b
            a, b = np.minimum(a[different], b[different]), np.maximum(a[different], b[different])
            keys.append(np.unique(a * count + b))
    if not keys:
        return []
    found = np.unique(np.concatenate(keys))
    return list(zip((found // count).tolist(), (found % count).tolist()))


class Claims:
    """Metal and cuts of the candidates taken so far, to test whether one more fits beside them."""

    def __init__(self, snapshot):
        self.snapshot = snapshot
        self.builder = ViaBuilder(snapshot)
        self.metal = np.zeros((0, 5), np.int64)
        self.cuts = np.zeros((0, 5), np.int64)

    def fits(self, candidate):
        """Whether the candidate's shapes keep the rules against every shape taken."""
        for attribute, is_cut in (("shapes", False), ("cuts", True)):
            new = np.asarray(getattr(candidate, attribute), np.int64).reshape(-1, 5)
            taken = self.cuts if is_cut else self.metal
            for level in np.unique(new[:, 0]).tolist():
                mine, theirs = new[new[:, 0] == level, 1:], taken[taken[:, 0] == level, 1:]
                if not len(theirs):
                    continue
                if is_cut:
                    reach = self.builder.clearance(self.snapshot.cut(level))
                else:
                    layer = self.snapshot.layer(level)
                    reach = rule_reach(layer) + 1
                first, second = BoxIndex(theirs).near(mine, reach)
                if is_cut:
                    a, b = mine[first], theirs[second]
                    dx = np.maximum(np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]), 0)
                    dy = np.maximum(np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]), 0)
                    if np.any((dx * dx + dy * dy < reach * reach) | ((dx == 0) & (dy == 0))):
                        return False
                else:
                    both = np.concatenate([mine, theirs])
                    bad, _ = _breaks(self.snapshot.layer(level), both, first, second + len(mine))
                    if len(bad):
                        return False
        return True

    def take(self, candidate):
        """Add a candidate's shapes."""
        self.metal = np.concatenate([self.metal, np.asarray(candidate.shapes, np.int64).reshape(-1, 5)])
        self.cuts = np.concatenate([self.cuts, np.asarray(candidate.cuts, np.int64).reshape(-1, 5)])


def _breaks(layer, boxes, first, second):
    bad = breaks(layer, boxes[first], boxes[second])
    return first[bad], second[bad]
