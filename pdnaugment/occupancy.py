"""Which routing tracks and places are free for added supply metal, and whether a new shape is legal."""

from dataclasses import dataclass

import numpy as np

from .snapshot import OBSTRUCTION, SIGNAL_WIRE

FIRST_LEVEL, LAST_LEVEL = 2, 7
BIN = 2000
SHIFT = np.int64(1) << 32


def ragged(low, high):
    """Index pairs (i, j) for every j in [low[i], high[i])."""
    low, high = np.asarray(low, np.int64), np.asarray(high, np.int64)
    counts = np.maximum(high - low, 0)
    rows = np.repeat(np.arange(len(low), dtype=np.int64), counts)
    starts = np.cumsum(counts) - counts
    return rows, low[rows] + np.arange(counts.sum(), dtype=np.int64) - starts[rows]


class BoxIndex:
    """Boxes [N, 4] in square bins, for finding the boxes near a set of query boxes.

    The bin size follows the boxes' density, so that a bin holds a few boxes on average.
    """

    def __init__(self, boxes, size=None):
        self.boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        if size is None:
            if len(self.boxes):
                span = (self.boxes[:, 2].max() - self.boxes[:, 0].min()) * (self.boxes[:, 3].max() - self.boxes[:, 1].min())
                size = int(np.clip(np.sqrt(8.0 * max(span, 1) / len(self.boxes)), 200, 20000))
            else:
                size = BIN
        self.size = size
        self.low = self.boxes[:, :2] // size
        ids, keys, _, _ = self._cells(self.boxes, 0)
        order = np.argsort(keys, kind="stable")
        self.keys, self.ids = keys[order], ids[order]

    def _cells(self, boxes, margin):
        x0, y0 = (boxes[:, 0] - margin) // self.size, (boxes[:, 1] - margin) // self.size
        x1, y1 = (boxes[:, 2] + margin) // self.size, (boxes[:, 3] + margin) // self.size
        width = x1 - x0 + 1
        rows, cell = ragged(np.zeros(len(boxes), np.int64), width * (y1 - y0 + 1))
        bx, by = x0[rows] + cell % width[rows], y0[rows] + cell // width[rows]
        return rows, (bx + (1 << 20)) * (1 << 21) + (by + (1 << 20)), bx, by

    def near(self, queries, margin):
        """Pairs (query index, box index) of boxes that come within margin of a query box, each pair once."""
        queries = np.asarray(queries, np.int64).reshape(-1, 4)
        if len(queries) == 0 or len(self.keys) == 0:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        rows, keys, bx, by = self._cells(queries, margin)
        low = np.searchsorted(self.keys, keys, "left")
        high = np.searchsorted(self.keys, keys, "right")
        entries, slots = ragged(low, high)
        first, second = rows[entries], self.ids[slots]
        # a pair is reported from the lowest bin that both reach
        query_low = (queries[first, :2] - margin) // self.size
        owner = (bx[entries] == np.maximum(query_low[:, 0], self.low[second, 0])) & (
            by[entries] == np.maximum(query_low[:, 1], self.low[second, 1]))
        first, second = first[owner], second[owner]
        a, b = queries[first], self.boxes[second]
        close = ((b[:, 0] - a[:, 2] < margin) & (a[:, 0] - b[:, 2] < margin)
                 & (b[:, 1] - a[:, 3] < margin) & (a[:, 1] - b[:, 3] < margin))
        return first[close], second[close]


@dataclass
class Verdict:
    """Result of checking new shapes: ``ok`` [N]; ``hard`` [N] when something other than a signal wire is in the
    way; ``rips`` a set of signal net ids for each shape that only ordinary signal wiring blocks."""

    ok: np.ndarray
    hard: np.ndarray
    rips: list


class Occupancy:
    """Obstacles of every routing layer from M2 to M7, as a new shape of a supply net sees them.

    Every shape of the snapshot is an obstacle under the spacing rules (see ``breaks``). A shape of the same net
    is harmless when the new shape's cross section holds it. Macro outlines with their halos and protected wiring
    grown by the guard are blocked outright on every layer. With ``keep_clear_over_pins`` the layer above the
    feed pins (M7) is reserved over each pin, grown by that layer's spacing, for every added shape, and no cut
    may go on the cut layer between (V6). On M4 and M6 the places where added metal would change the deck's
    tip-to-tip markers are blocked too (see ``tip_zones``).
    """

    def __init__(self, snapshot, protect=(), guard_um=0.1, keep_clear_over_pins=True):
        self.snapshot = snapshot
        self.protected = snapshot.protected_ids(protect)
        self.guard = int(round(guard_um * snapshot.dbu))
        self.keep_clear_over_pins = keep_clear_over_pins
        supplies = {snapshot.net_id[name] for name in snapshot.supplies()}
        shapes = snapshot.shapes
        self.layers = {}
        self._blocked = {}
        for level in range(FIRST_LEVEL, LAST_LEVEL + 1):
            mine = shapes[shapes[:, 1] == level]
            net, boxes, kind = mine[:, 0], mine[:, 2:6], mine[:, 6]
            rippable = (kind == SIGNAL_WIRE) & ~np.isin(net, list(self.protected | supplies)) & (net >= 0)
            hard_boxes, hard_owner = [], []
            guarded = np.isin(net, list(self.protected)) & (net >= 0)
            if self.guard > 0 and guarded.any():
                hard_boxes.append(boxes[guarded] + np.array([-1, -1, 1, 1]) * self.guard)
                hard_owner.append(np.full(guarded.sum(), -1))
            for macro in snapshot.macros:
                hard_boxes.append(np.array([macro["halo"]], np.int64))
                hard_owner.append(np.array([-1]))
            if keep_clear_over_pins:
                for name in snapshot.supplies():
                    for pin_level, box in snapshot.feed_boxes(name):
                        if pin_level + 1 == level:
                            layer = snapshot.layer(level)
                            grow = int(layer.spacing(max(box[2] - box[0], box[3] - box[1])))
                            hard_boxes.append(np.array([box], np.int64) + np.array([-1, -1, 1, 1]) * grow)
                            hard_owner.append(np.array([-1]))
            if level in DECK_TIP_LEVELS:
                zones = tip_zones(boxes[kind != OBSTRUCTION], snapshot.layer(level).horizontal)
                hard_boxes.append(zones)
                hard_owner.append(np.full(len(zones), -1))
            hard_boxes = np.concatenate(hard_boxes).reshape(-1, 4) if hard_boxes else np.zeros((0, 4), np.int64)
            hard_owner = np.concatenate(hard_owner).astype(np.int64) if hard_owner else np.zeros(0, np.int64)
            count = len(hard_boxes)
            self.layers[level] = {
                "net": np.concatenate([net, np.full(count, -1)]).astype(np.int64),
                "box": np.concatenate([boxes, hard_boxes]).astype(np.int64),
                "kind": np.concatenate([kind, np.full(count, OBSTRUCTION)]).astype(np.int64),
                "hard": np.concatenate([np.zeros(len(net), bool), np.ones(count, bool)]),
                "owner": np.concatenate([np.full(len(net), -1), hard_owner]).astype(np.int64),
                "rippable": np.concatenate([rippable, np.zeros(count, bool)]),
            }
            self.layers[level]["index"] = BoxIndex(self.layers[level]["box"])
        self.cuts = {}
        for cut in snapshot.cuts:
            mine = snapshot.cut_shapes[snapshot.cut_shapes[:, 1] == cut.level]
            reserved = [box for name in snapshot.supplies() for pin_level, box in snapshot.feed_boxes(name)
                        if pin_level == cut.level] if keep_clear_over_pins else []
            self.cuts[cut.level] = {"box": mine[:, 2:6], "index": BoxIndex(mine[:, 2:6]),
                                    "reserved": BoxIndex(np.array(reserved, np.int64).reshape(-1, 4))}

    # rules

    def _axes(self, level):
        return (0, 2, 1, 3) if self.snapshot.layer(level).horizontal else (1, 3, 0, 2)

    def _conflicts(self, level, new, net, pairs_new, others):
        """Whether each (new box, obstacle) pair breaks a rule; new [K, 4] boxes of net, others obstacle ids."""
        layer = self.snapshot.layer(level)
        data = self.layers[level]
        a, b = new[pairs_new], data["box"][others]
        along0, along1, cross0, cross1 = self._axes(level)
        same = data["net"][others] == net
        held = same & (((b[:, cross0] >= a[:, cross0]) & (b[:, cross1] <= a[:, cross1]))
                       | ((a[:, 0] >= b[:, 0]) & (a[:, 1] >= b[:, 1]) & (a[:, 2] <= b[:, 2]) & (a[:, 3] <= b[:, 3])))
        hard = data["hard"][others]
        gap_along = np.maximum(b[:, along0] - a[:, along1], a[:, along0] - b[:, along1])
        gap_cross = np.maximum(b[:, cross0] - a[:, cross1], a[:, cross0] - b[:, cross1])
        blocked_hard = hard & (gap_along < 0) & (gap_cross < 0) & (data["owner"][others] != net)
        return np.where(hard, blocked_hard, breaks(layer, a, b) & ~held)

    def check(self, level, boxes, net):
        """Check new boxes [N, 4] of a net on one routing level against every obstacle; returns a Verdict."""
        boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        data = self.layers[level]
        layer = self.snapshot.layer(level)
        reach = rule_reach(layer) + 1
        queries, others = data["index"].near(boxes, reach)
        conflict = self._conflicts(level, boxes, net, queries, others)
        queries, others = queries[conflict], others[conflict]
        bad = np.zeros(len(boxes), bool)
        bad[queries] = True
        firm = ~data["rippable"][others]
        hard = np.zeros(len(boxes), bool)
        hard[queries[firm]] = True
        rips = [set() for _ in range(len(boxes))]
        for query, other in zip(queries[~firm].tolist(), data["net"][others[~firm]].tolist()):
            rips[query].add(other)
        return Verdict(~bad, hard, rips)

    def check_cuts(self, cut_level, boxes, clearance):
        """Whether new cut boxes [N, 4] on a cut level keep clearance (Euclidean) from every existing cut and stay
        off the reserved places over feed pins."""
        boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        data = self.cuts[cut_level]
        ok = np.ones(len(boxes), bool)
        queries, others = data["index"].near(boxes, clearance)
        if len(queries):
            a, b = boxes[queries], data["box"][others]
            dx = np.maximum(np.maximum(b[:, 0] - a[:, 2], a[:, 0] - b[:, 2]), 0)
            dy = np.maximum(np.maximum(b[:, 1] - a[:, 3], a[:, 1] - b[:, 3]), 0)
            overlap = (b[:, 0] < a[:, 2]) & (a[:, 0] < b[:, 2]) & (b[:, 1] < a[:, 3]) & (a[:, 1] < b[:, 3])
            close = overlap | (dx * dx + dy * dy < clearance * clearance)
            ok[queries[close]] = False
        queries, _ = data["reserved"].near(boxes, 1)
        ok[queries] = False
        return ok

    # tracks

    def blocked(self, level, width, net):
        """Merged open intervals (track index, low, high) along each track where a strap of this width and net
        may not lie; its ends must stay outside them too. Tracks whose strap would leave the core are left out of
        ``usable_tracks``."""
        key = (level, width, net)
        if key in self._blocked:
            return self._blocked[key]
        layer = self.snapshot.layer(level)
        if width % 2:
            raise ValueError(f"strap width {width} is odd")
        half = width // 2
        tracks = layer.tracks
        data = self.layers[level]
        along0, along1, cross0, cross1 = self._axes(level)
        boxes = data["box"]
        width_b = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        spacing = layer.spacing(np.maximum(width, width_b))
        hard = data["hard"]
        active = ~hard | (data["owner"] != net)
        reach = np.where(hard, half, half + spacing)
        low = np.searchsorted(tracks, boxes[:, cross0] - reach, "right")
        high = np.searchsorted(tracks, boxes[:, cross1] + reach, "left")
        low[~active] = high[~active]
        rows, track = ragged(low, high)
        centre = tracks[track]
        b = boxes[rows]
        in_line = (centre > b[:, cross0] - half) & (centre < b[:, cross1] + half)
        same = data["net"][rows] == net
        held = same & (b[:, cross0] >= centre - half) & (b[:, cross1] <= centre + half)
        gap = np.maximum(b[:, cross0] - (centre + half), (centre - half) - b[:, cross1])
        margin = np.where(in_line, np.maximum(spacing[rows], layer.line_end),
                          diagonal_margin(layer, np.maximum(gap, 0), spacing[rows]))
        margin = np.where(hard[rows], 0, margin)
        keep = ~held
        track, lo, hi = track[keep], b[keep, along0] - margin[keep], b[keep, along1] + margin[keep]
        merged = merge(track, lo, hi)
        self._blocked[key] = merged
        return merged

    def end_zones(self, level, width, net):
        """Where a strap end may not lie although the strap may pass: beside a shape that keeps the side spacing
        but not the corner spacing, a strap end diagonal to the shape's end breaks the corner rule.

        Returns two merged sets (track index, low, high): zones for the strap's low end, [low, high), and for its
        high end, (low, high].
        """
        key = ("ends", level, width, net)
        if key in self._blocked:
            return self._blocked[key]
        layer = self.snapshot.layer(level)
        half = width // 2
        corner = corner_reach(layer)
        data = self.layers[level]
        along0, along1, cross0, cross1 = self._axes(level)
        boxes = data["box"]
        width_b = np.minimum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1])
        spacing = layer.spacing(np.maximum(width, width_b))
        usable = ~data["hard"] & (spacing < corner)
        low = np.searchsorted(layer.tracks, boxes[:, cross0] - half - corner, "right")
        high = np.searchsorted(layer.tracks, boxes[:, cross1] + half + corner, "left")
        low[~usable] = high[~usable]
        rows, track = ragged(low, high)
        centre = layer.tracks[track]
        b = boxes[rows]
        gap = np.maximum(b[:, cross0] - (centre + half), (centre - half) - b[:, cross1])
        same = data["net"][rows] == net
        held = same & (b[:, cross0] >= centre - half) & (b[:, cross1] <= centre + half)
        band = (gap >= spacing[rows]) & (gap < corner) & ~held
        margin = layer.corner_margin
        run = DECK_PARALLEL_RUN.get(level, 0)
        track, b = track[band], b[band]
        zones = (merge(track, b[:, along1] - run, b[:, along1] + margin),
                 merge(track, b[:, along0] - margin, b[:, along0] + run))
        self._blocked[key] = zones
        return zones

    def settle_ends(self, level, width, net, track, low, high, run_low, run_high, tries=4):
        """Move a strap's ends outward, within its free run [run_low, run_high], until neither lies in an end
        zone; returns (low, high) or None."""
        low_zones, high_zones = self.end_zones(level, width, net)
        for _ in range(tries):
            moved = False
            found = _zone(low_zones, track, low, True)
            if found is not None:
                low, moved = found[0] - self.snapshot.layer(level).corner_margin, True
            found = _zone(high_zones, track, high, False)
            if found is not None:
                high, moved = found[1] + self.snapshot.layer(level).corner_margin, True
            if low < run_low or high > run_high:
                return None
            if not moved:
                return low, high
        return None

    def usable_tracks(self, level, width):
        """Track indices whose strap of this width stays inside the core."""
        layer = self.snapshot.layer(level)
        core = self.snapshot.core
        low, high = (core[1], core[3]) if layer.horizontal else (core[0], core[2])
        half = width // 2
        return np.flatnonzero((layer.tracks - half >= low) & (layer.tracks + half <= high))

    def free_runs(self, level, width, net):
        """Closed intervals (track index, low, high) along the usable tracks where a strap may lie, ends included."""
        layer = self.snapshot.layer(level)
        core = self.snapshot.core
        start, end = (core[0], core[2]) if layer.horizontal else (core[1], core[3])
        track, lo, hi = self.blocked(level, width, net)
        usable = self.usable_tracks(level, width)
        keep = np.isin(track, usable)
        track, lo, hi = track[keep], lo[keep], hi[keep]
        first = np.r_[True, track[1:] != track[:-1]] if len(track) else np.zeros(0, bool)
        last = np.r_[track[1:] != track[:-1], True] if len(track) else np.zeros(0, bool)
        run_track = [track[first], track[:-1][~last[:-1]], track[last], np.setdiff1d(usable, track)]
        run_lo = [np.full(first.sum(), start), hi[:-1][~last[:-1]], hi[last], np.full(len(run_track[3]), start)]
        run_hi = [lo[first], lo[1:][~first[1:]], np.full(last.sum(), end), np.full(len(run_track[3]), end)]
        run_track, run_lo, run_hi = (np.concatenate(part).astype(np.int64) for part in (run_track, run_lo, run_hi))
        run_lo, run_hi = np.maximum(run_lo, start), np.minimum(run_hi, end)
        keep = run_lo < run_hi
        order = np.lexsort((run_lo[keep], run_track[keep]))
        return run_track[keep][order], run_lo[keep][order], run_hi[keep][order]

    def taken(self, level, track, net):
        """Intervals (low, high) along one track that shapes of other nets cover on its centreline."""
        layer = self.snapshot.layer(level)
        data = self.layers[level]
        along0, along1, cross0, cross1 = self._axes(level)
        centre = layer.tracks[track]
        boxes = data["box"]
        hit = (boxes[:, cross0] < centre) & (boxes[:, cross1] > centre) & (data["net"] != net) & ~data["hard"]
        track_ids = np.zeros(hit.sum(), np.int64)
        _, lo, hi = merge(track_ids, boxes[hit, along0], boxes[hit, along1])
        return list(zip(lo.tolist(), hi.tolist()))

    def neighbours(self, level, boxes, net, reach):
        """Signal nets beside each box [N, 4] on a level, within reach across it: a {net id: parallel length in
        dbu} for each box."""
        boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
        data = self.layers[level]
        along0, along1, cross0, cross1 = self._axes(level)
        queries, others = data["index"].near(boxes, reach)
        signal = (data["kind"][others] == SIGNAL_WIRE) & (data["net"][others] != net) & (data["net"][others] >= 0)
        queries, others = queries[signal], others[signal]
        a, b = boxes[queries], data["box"][others]
        gap = np.maximum(b[:, cross0] - a[:, cross1], a[:, cross0] - b[:, cross1])
        run = np.minimum(b[:, along1], a[:, along1]) - np.maximum(b[:, along0], a[:, along0])
        beside = (gap >= 0) & (gap <= reach) & (run > 0)
        found = [dict() for _ in range(len(boxes))]
        for query, other, length in zip(queries[beside].tolist(), data["net"][others[beside]].tolist(), run[beside].tolist()):
            found[query][other] = found[query].get(other, 0) + length
        return found


# The deck flags two lines on adjacent tracks that run side by side for less than this (M4.S.5 to M7.S.5).
DECK_PARALLEL_RUN = {4: 44, 5: 44, 6: 44, 7: 44}

# Tip-to-tip rules of the deck (M4.S.3 and M4.S.4, M6.S.3 and M6.S.4). Every shape is grown across by the first
# figure, and facing line ends closer than the second along are flagged, by S.4 when their grown shapes merge into
# one polygon. M5 and M7 grow along the line in the same rules, which flags none of our shapes, and M3 has none.
DECK_TIP_GROW, DECK_TIP_SPACING = 48, 40
DECK_TIP_LEVELS = (4, 6)


def corner_reach(layer):
    """Distance across within which a line end beside another shape's end breaks the corner rules: the corner
    spacing, or its CORNERONLY reach (the deck's tip-to-tip window on adjacent tracks) when that is larger."""
    corner = layer.corner or {}
    return max(corner.get("spacing") or 0, corner.get("within") or 0, layer.min_spacing)


def rule_reach(layer):
    """The farthest a rule of the layer looks from a shape's edge."""
    return int(max(layer.spacing_values.max(), layer.line_end, layer.corner_margin, corner_reach(layer)))


def breaks(layer, a, b):
    """Whether new boxes a [K, 4] and existing boxes b [K, 4] on one layer break a spacing rule pairwise.

    Side by side the spacing table binds at the wider of the two, with the parallel run ignored. In line the
    end-to-end spacing and the end-of-line keep-out bind as well. Diagonally the clearance is Euclidean, as the technology measures it, and
    an end within the corner spacing across and the corner margin along breaks the corner rules.
    """
    along0, along1, cross0, cross1 = (0, 2, 1, 3) if layer.horizontal else (1, 3, 0, 2)
    gap_along = np.maximum(b[:, along0] - a[:, along1], a[:, along0] - b[:, along1])
    gap_cross = np.maximum(b[:, cross0] - a[:, cross1], a[:, cross0] - b[:, cross1])
    width = np.maximum(np.minimum(a[:, 2] - a[:, 0], a[:, 3] - a[:, 1]), np.minimum(b[:, 2] - b[:, 0], b[:, 3] - b[:, 1]))
    spacing = layer.spacing(width)
    corner = corner_reach(layer)
    side = (gap_along < 0) & (gap_cross < spacing)
    in_line = (gap_cross < 0) & (gap_along < np.maximum(spacing, layer.line_end))
    diagonal = (gap_along >= 0) & (gap_cross >= 0) & (
        (gap_along * gap_along + gap_cross * gap_cross < spacing * spacing)
        | ((gap_cross < corner) & (gap_along < layer.corner_margin)))
    return side | in_line | diagonal


def diagonal_margin(layer, gap_cross, spacing):
    """Distance along that a strap end needs from a shape's end at this distance across (0 <= gap < spacing)."""
    corner = corner_reach(layer)
    euclid = np.ceil(np.sqrt(np.maximum(spacing * spacing - gap_cross * gap_cross, 0))).astype(np.int64)
    return np.maximum(euclid, np.where(gap_cross < corner, layer.corner_margin, 0))


def tip_pairs(boxes, horizontal):
    """Pairs (i, j) of metal boxes [N, 4] whose facing line ends the deck's tip-to-tip rule flags: the high end of
    box i lies less than DECK_TIP_SPACING before the low end of box j, and the two are less than DECK_TIP_GROW
    apart across. An end that another box covers and runs past is no line end."""
    boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
    along0, along1, cross0, cross1 = (0, 2, 1, 3) if horizontal else (1, 3, 0, 2)
    index = BoxIndex(boxes)

    # the space ahead of each high end
    probes = boxes.copy()
    probes[:, along0], probes[:, along1] = boxes[:, along1], boxes[:, along1] + DECK_TIP_SPACING
    probes[:, cross0] -= DECK_TIP_GROW
    probes[:, cross1] += DECK_TIP_GROW
    first, second = index.near(probes, 1)
    a, b = boxes[first], boxes[second]
    gap_along = b[:, along0] - a[:, along1]
    gap_cross = np.maximum(b[:, cross0] - a[:, cross1], a[:, cross0] - b[:, cross1])
    facing = (gap_along > 0) & (gap_along < DECK_TIP_SPACING) & (gap_cross < DECK_TIP_GROW)
    first, second = first[facing], second[facing]

    # ends that another box holds across and runs past
    ends = np.unique(np.concatenate([first, second]))
    covered_high = np.zeros(len(boxes), bool)
    covered_low = np.zeros(len(boxes), bool)
    for side, covered in ((along1, covered_high), (along0, covered_low)):
        segments = boxes[ends].copy()
        segments[:, along0] = segments[:, along1] = boxes[ends, side]
        rows, others = index.near(segments, 1)
        a, b = boxes[ends[rows]], boxes[others]
        spans = (b[:, cross0] <= a[:, cross0]) & (b[:, cross1] >= a[:, cross1]) & (ends[rows] != others)
        if side == along1:
            spans &= (b[:, along0] <= a[:, along1]) & (b[:, along1] > a[:, along1])
        else:
            spans &= (b[:, along0] < a[:, along0]) & (b[:, along1] >= a[:, along0])
        covered[ends[rows[spans]]] = True
    keep = ~covered_high[first] & ~covered_low[second]
    return first[keep], second[keep]


def tip_clusters(boxes, horizontal):
    """Label of each box [N, 4]: boxes whose shapes grown across by DECK_TIP_GROW touch share a label, as they
    share a polygon in the deck's tip-to-tip rules."""
    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components

    boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
    grow = np.array([0, -1, 0, 1] if horizontal else [-1, 0, 1, 0], np.int64) * DECK_TIP_GROW
    first, second = BoxIndex(boxes + grow).near(boxes + grow, 1)
    graph = coo_matrix((np.ones(len(first), bool), (first, second)), shape=(len(boxes), len(boxes)))
    return connected_components(graph, directed=False)[1]


def tip_zones(boxes, horizontal):
    """Boxes that added metal on the layer must not overlap, so that the deck's tip-to-tip rules flag nothing new.

    Grown, added metal would cover part of a flagged pair's grown ends (their markers move) or join the polygons
    of two ends that the rule now flags only as separate ones (S.4 then flags them too). So the span between each
    pair's ends is kept clear within twice the growth across either end, and so is one polygon of every pair whose
    ends lie in two. Touching counts as joining, as the deck merges touching shapes.
    """
    boxes = np.asarray(boxes, np.int64).reshape(-1, 4)
    along0, along1, cross0, cross1 = (0, 2, 1, 3) if horizontal else (1, 3, 0, 2)
    first, second = tip_pairs(boxes, horizontal)
    if not len(first):
        return np.zeros((0, 4), np.int64)
    reach = 2 * DECK_TIP_GROW + 1

    def zone(low, high, ends):
        found = np.zeros((len(ends), 4), np.int64)
        found[:, along0], found[:, along1] = low - 1, high + 1
        found[:, cross0], found[:, cross1] = boxes[ends, cross0] - reach, boxes[ends, cross1] + reach
        return found

    start, end = boxes[first, along1], boxes[second, along0]
    spans = [zone(start, end, first), zone(start, end, second)]

    # one polygon of each pair split over two, the one with fewer shapes
    label = tip_clusters(boxes, horizontal)
    size = np.bincount(label)
    split = label[first] != label[second]
    pick = np.where(size[label[first]] <= size[label[second]], label[first], label[second])[split]
    members = np.flatnonzero(np.isin(label, np.unique(pick)))
    spans.append(zone(boxes[members, along0], boxes[members, along1], members))
    return np.concatenate(spans)


def merge(track, lo, hi):
    """Merge open intervals per track; returns sorted arrays (track, low, high)."""
    track, lo, hi = (np.asarray(value, np.int64) for value in (track, lo, hi))
    if len(track) == 0:
        return track, lo, hi
    order = np.lexsort((lo, track))
    track, lo, hi = track[order], lo[order], hi[order]
    reach = np.maximum.accumulate(track * SHIFT + (hi - lo.min()))
    previous = np.r_[np.int64(-1) << 62, reach[:-1]]
    start = (track * SHIFT + (lo - lo.min())) >= previous
    group = np.cumsum(start) - 1
    ends = np.zeros(group[-1] + 1, np.int64)
    np.maximum.at(ends, group, hi)
    return track[start], lo[start], ends



def _zone(zones, track, value, closed_low):
    """The zone (low, high) of a track that holds value: [low, high) when closed_low, else (low, high]."""
    tracks, lows, highs = zones
    if len(tracks) == 0:
        return None
    keys = tracks * SHIFT + lows
    slot = np.searchsorted(keys, track * SHIFT + value, "right" if closed_low else "left") - 1
    if slot < 0 or tracks[slot] != track:
        return None
    inside = value < highs[slot] if closed_low else value <= highs[slot]
    return (int(lows[slot]), int(highs[slot])) if inside else None
