"""Resistor network of one supply net, built from a database snapshot as the sign-off grid solver builds it."""

import json
from copy import copy
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np
from scipy import sparse
from scipy.sparse import csgraph
from scipy.spatial import cKDTree

SIGNAL, SUPPLY_WIRE, SUPPLY_VIA, PIN, OBSTRUCTION, MACRO_PIN = range(6)
WIRE, VIA, TERMINAL = range(3)

# figures of the sign-off solver
TERMINAL_OHMS = 1e-3
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10

BIN_UM = 2.0


class SnapshotError(ValueError):
    """A snapshot that the network cannot be built from."""


class Technology:
    """Routing and cut layers of a snapshot, keyed by routing level (1 for M1).

    Sheet resistance is in ohms per square, via resistance in ohms per cut, pitches in database units.
    """

    def __init__(self, info):
        self.dbu = int(info["dbu"])
        self.name, self.level, self.direction, self.pitch, self.ohms_per_square = {}, {}, {}, {}, {}
        for layer in info["layers"]:
            level = int(layer["level"])
            self.name[level] = layer["name"]
            self.level[layer["name"]] = level
            self.direction[level] = layer.get("direction", "H")
            self.pitch[level] = int(round(float(layer.get("pitch") or 0)))
            self.ohms_per_square[level] = float(layer["ohms_per_square"])
        self.cut_ohms, self.cut_classes = {}, {}
        for cut in info.get("cuts", []):
            if cut.get("below") not in self.level or cut.get("above") not in self.level:
                continue
            below, above = self.level[cut["below"]], self.level[cut["above"]]
            if above != below + 1:
                raise SnapshotError(f"cut layer {cut.get('name')} joins {cut['below']} and {cut['above']}")
            self.cut_ohms[below] = float(cut["ohms_per_cut"])
            self.cut_classes[below] = [(int(entry["width"]), int(entry.get("length") or 0), int(entry["cuts"]))
                                       for entry in cut.get("classes") or [] if entry.get("cuts")]
        self.vias = info.get("vias", [])

    def level_of(self, name):
        """Routing level of a layer name."""
        if name not in self.level:
            raise SnapshotError(f"unknown routing layer {name}")
        return self.level[name]

    def node_pitch(self, level):
        """Smallest distance between two nodes on one shape, in database units (the sign-off solver's rule)."""
        return min(int(self.dbu * NODE_PITCH_UM), NODE_PITCH_TRACKS * max(1, self.pitch.get(level, 1)))

    def effective_cuts(self, bottom, width, height):
        """Cuts that one cut shape counts for, by the cut layer's cut classes (1 when none fits)."""
        for class_width, length, cuts in self.cut_classes.get(bottom, []):
            if (width == class_width and (length == 0 or height == length)) or \
                    (height == class_width and (length == 0 or width == length)):
                return cuts
        return 1

    def via_siemens(self, bottom, cuts):
        """Conductance in siemens of a via with this many cuts above routing level bottom."""
        if bottom not in self.cut_ohms:
            raise SnapshotError(f"no cut resistance above {self.name.get(bottom, bottom)}")
        return max(int(cuts), 1) / self.cut_ohms[bottom]


def load_snapshot(folder):
    """Read snapshot.json and snapshot.npz from a folder; returns (info dict, arrays dict)."""
    folder = Path(folder)
    with open(folder / "snapshot.json") as stream:
        info = json.load(stream)
    with np.load(folder / "snapshot.npz", allow_pickle=False) as archive:
        arrays = {name: archive[name] for name in archive.files}
    return info, arrays


def _net_ids(info):
    return {net["name"]: int(net["id"]) for net in info["nets"]}


def _supply_names(info):
    power = [net["name"] for net in info["nets"] if net.get("type") == "POWER"]
    ground = [net["name"] for net in info["nets"] if net.get("type") == "GROUND"]
    return power, ground


def _feed_boxes(info, tech, net):
    """(level, box) of every feed shape of a net; the snapshot's feed, or else its highest block pins."""
    entries = (info.get("feed") or {}).get(net)
    if entries is None:
        entries = [pin for pin in info.get("pins", []) if pin.get("net") == net]
        if entries:
            top = max(tech.level_of(pin["layer"]) for pin in entries)
            entries = [pin for pin in entries if tech.level_of(pin["layer"]) == top]
    if isinstance(entries, dict):
        entries = [{"layer": entries["layer"], "box": box} for box in entries.get("boxes", [])]
    boxes = []
    for entry in entries or []:
        layer, box = (entry["layer"], entry["box"]) if isinstance(entry, dict) else entry
        boxes.append((tech.level_of(layer), tuple(int(value) for value in box)))
    return boxes


# geometry helpers

def _ragged(low, high):
    """Index pairs (i, j) for every j in [low[i], high[i])."""
    counts = np.maximum(high - low, 0)
    rows = np.repeat(np.arange(len(low)), counts)
    starts = np.cumsum(counts) - counts
    columns = low[rows] + np.arange(counts.sum()) - starts[rows]
    return rows, columns


class _RectIndex:
    """Bins of rectangles by level for containment and overlap queries."""

    def __init__(self, rects, size):
        self.rects = rects
        self.size = size
        if len(rects) == 0:
            self.keys = np.zeros(0, np.int64)
            self.ids = np.zeros(0, np.int64)
            return
        bx0, by0 = rects[:, 1] // size, rects[:, 2] // size
        bx1, by1 = rects[:, 3] // size, rects[:, 4] // size
        nx = bx1 - bx0 + 1
        count = nx * (by1 - by0 + 1)
        rows, offset = _ragged(np.zeros(len(rects), np.int64), count)
        bx = bx0[rows] + offset % nx[rows]
        by = by0[rows] + offset // nx[rows]
        keys = self._key(rects[rows, 0], bx, by)
        order = np.argsort(keys, kind="stable")
        self.keys, self.ids = keys[order], rows[order]

    @staticmethod
    def _key(level, bx, by):
        return (level.astype(np.int64) << 44) + ((bx.astype(np.int64) + (1 << 21)) << 22) + (by.astype(np.int64) + (1 << 21))

    def containing(self, level, x, y):
        """Pairs (point index, rect id) of every rect of the same level that holds each point, edges included."""
        keys = self._key(np.asarray(level), np.asarray(x) // self.size, np.asarray(y) // self.size)
        low = np.searchsorted(self.keys, keys, "left")
        high = np.searchsorted(self.keys, keys, "right")
        points, slots = _ragged(low, high)
        rects = self.ids[slots]
        box = self.rects[rects]
        inside = (box[:, 1] <= x[points]) & (x[points] <= box[:, 3]) & (box[:, 2] <= y[points]) & (y[points] <= box[:, 4])
        return points[inside], rects[inside]

    def overlapping(self, boxes):
        """Pairs (box index, rect id) where the box (level, x0, y0, x1, y1) touches or overlaps a rect of its level."""
        if len(boxes) == 0 or len(self.keys) == 0:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        other = _RectIndex(boxes, self.size)
        low = np.searchsorted(self.keys, other.keys, "left")
        high = np.searchsorted(self.keys, other.keys, "right")
        entries, slots = _ragged(low, high)
        pairs = _unique_rows(np.stack([other.ids[entries], self.ids[slots]], axis=1))
        if len(pairs) == 0:
            return pairs[:, 0], pairs[:, 1]
        a, b = boxes[pairs[:, 0]], self.rects[pairs[:, 1]]
        touch = (a[:, 1] <= b[:, 3]) & (b[:, 1] <= a[:, 3]) & (a[:, 2] <= b[:, 4]) & (b[:, 2] <= a[:, 4])
        return pairs[touch, 0], pairs[touch, 1]


def _unique_rows(rows, **options):
    """np.unique over rows of small non-negative-ranged integers, through one int64 key per row."""
    rows = np.asarray(rows, np.int64)
    if len(rows) == 0:
        return np.unique(rows.reshape(0, rows.shape[1] if rows.ndim > 1 else 1), axis=0, **options)
    low = rows.min(axis=0)
    span = rows.max(axis=0) - low + 1
    if np.sum(np.log2(span.astype(float))) > 62:
        return np.unique(rows, axis=0, **options)
    key = np.zeros(len(rows), np.int64)
    for column in range(rows.shape[1]):
        key = key * span[column] + (rows[:, column] - low[column])
    result = np.unique(key, **options)
    if not isinstance(result, tuple):
        result = (result,)
    found = result[0]
    decoded = np.zeros((len(found), rows.shape[1]), np.int64)
    for column in reversed(range(rows.shape[1])):
        decoded[:, column] = found % span[column] + low[column]
        found = found // span[column]
    if len(result) == 1:
        return decoded
    return (decoded,) + tuple(part.reshape(-1) for part in result[1:])


def _point_key(level, xy):
    """One int64 per point, in (level, x, y) order, for coordinates within 2**25 database units of zero."""
    xy = np.asarray(xy, np.int64).reshape(-1, 2)
    return ((np.asarray(level, np.int64) << 52) + ((xy[:, 0] + (1 << 25)) << 26) + (xy[:, 1] + (1 << 25)))


def _components(count, first, second):
    graph = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count))
    return csgraph.connected_components(graph, directed=False)[1]


@dataclass
class Stamp:
    """The change that one candidate makes to a network's conductance matrix, in siemens.

    ``ports`` are base nodes. ``weights`` [k, len(ports)] maps them onto the k points where the candidate
    touches the grid (a point inside an existing wire segment is interpolated between its two nodes), and
    ``first_order`` [k, k] is the candidate's own Laplacian reduced onto those points: the derivative of the
    matrix change at zero added conductance. ``exact`` [len(ports), len(ports)] is the exact change once the
    candidate's new nodes and the split wire segments are eliminated. ``attached`` counts distinct points on
    the existing grid; a candidate with none changes nothing. ``splits`` are the edges of the network that the
    candidate cuts in two.
    """

    candidate: str
    ports: np.ndarray
    weights: np.ndarray
    first_order: np.ndarray
    exact: np.ndarray
    attached: int
    splits: tuple = ()


@dataclass
class Network:
    """Resistor network of one supply net.

    Coordinates are database units, conductances siemens. Level 0 marks an instance node, which ties an
    instance with several supply pin shapes to each of them through the solver's 1 mOhm terminal resistance.
    ``inst_node[k]`` is the node where instance k's current is drawn (-1 where it has no pin on this net) and
    ``inst_ohms[k]`` the series resistance between that node and the instance (1 mOhm for a single pin).
    ``fixed`` marks feed nodes, held at the nominal voltage (power) or at zero (ground). ``added`` and
    ``extra`` are the ids and the candidates whose metal the network carries. A network built from a
    snapshot keeps it in ``source``, and the node of every point it placed (``point_keys``, ``point_node``).
    """

    net: str
    power: bool
    tech: Technology
    xy: np.ndarray
    level: np.ndarray
    edge_a: np.ndarray
    edge_b: np.ndarray
    edge_g: np.ndarray
    edge_kind: np.ndarray
    edge_rect: np.ndarray
    fixed: np.ndarray
    rects: np.ndarray
    inst_node: np.ndarray
    inst_ohms: np.ndarray
    inst_names: np.ndarray = None
    added: tuple = ()
    extra: tuple = ()
    notes: list = field(default_factory=list)
    source: tuple = None
    point_keys: np.ndarray = None
    point_node: np.ndarray = None

    def __post_init__(self):
        self._index = None
        self._rect_edges = None
        self._edge_lookup = None
        self._components = None

    @property
    def nodes(self):
        """Node count, feed and instance nodes included."""
        return len(self.xy)

    @property
    def edges(self):
        """Edge count; parallel edges are summed into one."""
        return len(self.edge_a)

    def laplacian(self):
        """Nodal conductance matrix (CSR, siemens) over every node, feed nodes included."""
        n = self.nodes
        a, b, g = self.edge_a, self.edge_b, self.edge_g
        rows = np.concatenate([a, b, a, b])
        cols = np.concatenate([b, a, a, b])
        vals = np.concatenate([-g, -g, g, g])
        return sparse.coo_matrix((vals, (rows, cols)), shape=(n, n)).tocsr()

    def floating(self):
        """Nodes that no path joins to a feed node."""
        if self._components is None:
            labels = _components(self.nodes, self.edge_a, self.edge_b)
            fed = np.zeros(labels.max() + 1 if len(labels) else 0, bool)
            fed[labels[self.fixed]] = True
            self._components = ~fed[labels]
        return self._components

    def summary(self):
        """Counts of nodes, edges, feed nodes and instances, for logs."""
        tapped = int((self.inst_node >= 0).sum())
        by_level = {self.tech.name.get(int(level), "inst"): int(count)
                    for level, count in zip(*np.unique(self.level, return_counts=True))}
        return {"net": self.net, "nodes": self.nodes, "edges": self.edges, "feed_nodes": int(self.fixed.sum()),
                "floating_nodes": int(self.floating().sum()), "tapped_instances": tapped, "nodes_by_layer": by_level}

    def node_map(self, other):
        """For each node of other (a network of the same net), the node of this network at the same point:
        the node it merged into, or the nearest node of its layer where this network placed no such point;
        instance nodes map by instance."""
        if self.point_keys is None:
            if other.nodes > self.nodes:
                raise ValueError("a grafted network maps only the network it was grafted on")
            return np.arange(other.nodes)
        result = np.full(other.nodes, -1, np.int64)
        metal = np.flatnonzero(other.level > 0)
        keys = _point_key(other.level[metal], other.xy[metal])
        position = np.minimum(np.searchsorted(self.point_keys, keys), len(self.point_keys) - 1)
        found = self.point_keys[position] == keys
        result[metal[found]] = self.point_node[position[found]]
        for level in np.unique(other.level[metal[~found]]):
            lost = metal[~found][other.level[metal[~found]] == level]
            mine = np.flatnonzero(self.level == level)
            if len(mine) == 0:
                continue
            _, nearest = cKDTree(self.xy[mine]).query(other.xy[lost])
            result[lost] = mine[nearest]
        instances = np.flatnonzero((other.inst_node >= 0) & (self.inst_node >= 0))
        result[other.inst_node[instances]] = self.inst_node[instances]
        return result

    # candidate geometry

    def _rect_index(self):
        if self._index is None:
            self._index = _RectIndex(self.rects, int(self.tech.dbu * BIN_UM))
            wire = np.flatnonzero(self.edge_rect >= 0)
            order = wire[np.argsort(self.edge_rect[wire], kind="stable")]
            starts = np.searchsorted(self.edge_rect[order], np.arange(len(self.rects) + 1))
            self._rect_edges = (order, starts)
        return self._index

    def _locate(self, level, x, y):
        """Where a point on a base wire of this level sits: ('node', id), ('split', edge, t), ('tail', node, rect) or None."""
        index = self._rect_index()
        points, rects = index.containing(np.array([level]), np.array([x]), np.array([y]))
        if len(rects) == 0:
            return None
        order, starts = self._rect_edges
        radius = self.tech.node_pitch(level) // 2
        best = None
        for rect in rects:
            box = self.rects[rect]
            horizontal = box[3] - box[1] >= box[4] - box[2]
            along, across = (0, 1) if horizontal else (1, 0)
            edges = order[starts[rect]:starts[rect + 1]]
            ends = np.concatenate([self.edge_a[edges], self.edge_b[edges]]) if len(edges) else np.zeros(0, np.int64)
            if len(ends) == 0:
                continue
            near = ends[(np.abs(self.xy[ends, 0] - x) <= radius) & (np.abs(self.xy[ends, 1] - y) <= radius)]
            if len(near):
                distance = np.abs(self.xy[near, 0] - x) + np.abs(self.xy[near, 1] - y)
                return ("node", int(near[np.argmin(distance)]))
            point = (x, y)
            ta, tb = self.xy[self.edge_a[edges], along], self.xy[self.edge_b[edges], along]
            spans = (np.minimum(ta, tb) <= point[along]) & (point[along] <= np.maximum(ta, tb)) & (ta != tb)
            if spans.any():
                candidates = edges[spans]
                offset = np.abs((self.xy[self.edge_a[candidates], across] + self.xy[self.edge_b[candidates], across]) / 2
                                - point[across])
                edge = int(candidates[np.argmin(offset)])
                a, b = self.xy[self.edge_a[edge], along], self.xy[self.edge_b[edge], along]
                return ("split", edge, (point[along] - a) / (b - a))
            distance = np.abs(self.xy[ends, along] - point[along]) + np.abs(self.xy[ends, across] - point[across])
            best = ("tail", int(ends[np.argmin(distance)]), int(rect))
        return best

    def _local(self, candidates, scale=1.0):
        """The new nodes and edges of a set of candidates, against this network as base; scale multiplies the
        candidates' own conductances."""
        tech = self.tech
        local = _Local()
        for candidate in candidates:
            for strap in candidate.straps:
                level = tech.level_of(strap.layer)
                local.straps.append((level, tuple(int(v) for v in strap.box)))
        strap_points = [[] for _ in local.straps]

        def on_strap(level, x, y):
            for number, (strap_level, box) in enumerate(local.straps):
                if strap_level == level and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    return number
            return None

        def point(level, x, y):
            key = (level, x, y)
            if key in local.keys:
                return local.keys[key]
            strap = on_strap(level, x, y)
            if strap is not None:
                node = local.new(key, ("new",))
                strap_points[strap].append(node)
                return node
            where = self._locate(level, x, y)
            if where is None:
                return local.new(key, ("new",))
            if where[0] == "node":
                node = local.port(where[1])
                local.keys[key] = node
                return node
            if where[0] == "split":
                _, edge, t = where
                node = local.new(key, ("split", edge, float(t)))
                local.splits.setdefault(edge, []).append((float(t), node))
                return node
            _, end, rect = where
            node = local.new(key, ("new",))
            box = self.rects[rect]
            horizontal = box[3] - box[1] >= box[4] - box[2]
            length = abs((x - self.xy[end, 0]) if horizontal else (y - self.xy[end, 1]))
            width = (box[4] - box[2]) if horizontal else (box[3] - box[1])
            if length == 0:
                local.keys[key] = local.port(end)
                return local.keys[key]
            local.edges.append((local.port(end), node, scale * width / (length * tech.ohms_per_square[level])))
            return node

        for candidate in candidates:
            for via in candidate.vias:
                bottom, top = tech.level_of(via.bottom), tech.level_of(via.top)
                if top != bottom + 1:
                    raise SnapshotError(f"via {via.via} of {candidate.id} joins {via.bottom} and {via.top}")
                x, y = int(via.at[0]), int(via.at[1])
                low, high = point(bottom, x, y), point(top, x, y)
                if low != high:
                    local.edges.append((low, high, scale * tech.via_siemens(bottom, via.cuts)))

        for number, (level, box) in enumerate(local.straps):
            nodes = sorted(set(strap_points[number]), key=lambda node: local.xy[node])
            horizontal = box[2] - box[0] >= box[3] - box[1]
            along = 0 if horizontal else 1
            width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
            for first, second in zip(nodes, nodes[1:]):
                length = abs(local.xy[second][1 + along] - local.xy[first][1 + along])
                if length > 0:
                    local.edges.append((first, second, scale * width / (length * tech.ohms_per_square[level])))
        return local

    def stamp(self, candidate):
        """The Stamp of one candidate against this network (see Stamp)."""
        local = self._local([candidate])
        count = len(local.kind)
        edges = np.array(local.edges, float).reshape(-1, 3)
        ports = [node for node in range(count) if local.kind[node][0] == "port"]
        splits = [node for node in range(count) if local.kind[node][0] == "split"]
        news = [node for node in range(count) if local.kind[node][0] == "new"]

        # first order: split points stay as interpolated ports
        touch = ports + splits
        first = _kron(count, edges, touch, news)
        base_nodes = sorted({local.kind[node][1] for node in ports}
                            | {int(self.edge_a[local.kind[node][1]]) for node in splits}
                            | {int(self.edge_b[local.kind[node][1]]) for node in splits})
        column = {node: number for number, node in enumerate(base_nodes)}
        weights = np.zeros((len(touch), len(base_nodes)))
        for row, node in enumerate(touch):
            kind = local.kind[node]
            if kind[0] == "port":
                weights[row, column[kind[1]]] = 1.0
            else:
                _, edge, t = kind
                weights[row, column[int(self.edge_a[edge])]] += 1.0 - t
                weights[row, column[int(self.edge_b[edge])]] += t

        # exact: split segments rebuilt, then every new node eliminated
        chain, removed = self._chains(local)
        exact_ports = [local.port(node) for node in base_nodes]
        all_edges = np.concatenate([edges, np.array(chain, float).reshape(-1, 3)])
        exact = _kron(len(local.kind), all_edges, exact_ports, splits + news)
        for edge in removed:
            a, b, g = column[int(self.edge_a[edge])], column[int(self.edge_b[edge])], self.edge_g[edge]
            exact[a, a] -= g
            exact[b, b] -= g
            exact[a, b] += g
            exact[b, a] += g
        incident = set(edges[:, 0].astype(int)) | set(edges[:, 1].astype(int))
        attached = len([node for node in touch if node in incident])
        return Stamp(candidate.id, np.array(base_nodes, np.int64), weights, first, exact, attached,
                     tuple(int(edge) for edge in local.splits))

    def _chains(self, local):
        chain, removed = [], []
        for edge, points in local.splits.items():
            a, b = int(self.edge_a[edge]), int(self.edge_b[edge])
            total = self.edge_g[edge]
            nodes = [(0.0, local.port(a))] + sorted(points) + [(1.0, local.port(b))]
            for (t0, first), (t1, second) in zip(nodes, nodes[1:]):
                chain.append((first, second, total / (t1 - t0) if t1 > t0 else total * 1e6))
            removed.append(edge)
        return chain, removed

    def extend(self, candidates):
        """A new network with the candidates' straps and vias added, built again from the snapshot as the
        sign-off solver would build it (its node merging changes around new vias); a network without a
        snapshot source is grafted instead. Node numbers change, see node_map."""
        candidates = list(candidates)
        if not candidates:
            return self
        if self.source is None:
            return self.graft(candidates)
        info, arrays, tapped, top_level = self.source
        return build(info, arrays, self.net, self.tech, tapped, top_level, tuple(self.extra) + tuple(candidates))

    def graft(self, candidates, scale=1.0):
        """A new network: this one with the candidates' straps and vias grafted onto its nodes, their
        conductances times scale (derivative checks change it). Node numbers are kept. The metal is exact,
        but the solver's own re-merging of rail nodes near new vias is not, which can move a drop by a few
        percent; extend gives the solver's network."""
        candidates = list(candidates)
        if not candidates:
            return self
        local = self._local(candidates, scale)
        chain, removed = self._chains(local)
        fresh = [node for node in range(len(local.kind)) if local.kind[node][0] != "port"]
        number = {node: self.nodes + offset for offset, node in enumerate(fresh)}
        for node in range(len(local.kind)):
            if local.kind[node][0] == "port":
                number[node] = local.kind[node][1]
        new_edges = np.array(local.edges + chain, float).reshape(-1, 3)
        chain_rect = [int(self.edge_rect[edge]) for edge, points in local.splits.items() for _ in range(len(points) + 1)]
        new_rect = np.array([-1] * len(local.edges) + chain_rect, np.int64)
        keep = np.ones(self.edges, bool)
        keep[removed] = False
        a = np.array([number[int(node)] for node in new_edges[:, 0]], np.int64)
        b = np.array([number[int(node)] for node in new_edges[:, 1]], np.int64)
        xy = np.array([local.xy[node][1:] for node in fresh], np.int64).reshape(-1, 2)
        level = np.array([local.xy[node][0] for node in fresh], np.int16)
        extended = Network(
            net=self.net, power=self.power, tech=self.tech,
            xy=np.concatenate([self.xy, xy]), level=np.concatenate([self.level, level]),
            edge_a=np.concatenate([self.edge_a[keep], a]), edge_b=np.concatenate([self.edge_b[keep], b]),
            edge_g=np.concatenate([self.edge_g[keep], new_edges[:, 2]]),
            edge_kind=np.concatenate([self.edge_kind[keep], np.full(len(a), WIRE, np.int8)]),
            edge_rect=np.concatenate([self.edge_rect[keep], new_rect]),
            fixed=np.concatenate([self.fixed, np.zeros(len(fresh), bool)]),
            rects=self.rects, inst_node=self.inst_node, inst_ohms=self.inst_ohms, inst_names=self.inst_names,
            added=tuple(self.added) + tuple(candidate.id for candidate in candidates),
            extra=tuple(self.extra) + tuple(candidates), notes=list(self.notes))
        return extended


class _Local:
    def __init__(self):
        self.keys = {}
        self.kind = []
        self.xy = []
        self.edges = []
        self.splits = {}
        self.straps = []
        self._ports = {}

    def new(self, key, kind):
        self.kind.append(kind)
        self.xy.append(key)
        self.keys[key] = len(self.kind) - 1
        return len(self.kind) - 1

    def port(self, base):
        if base not in self._ports:
            self.kind.append(("port", base))
            self.xy.append((0, 0, 0))
            self._ports[base] = len(self.kind) - 1
        return self._ports[base]


def _kron(count, edges, keep, eliminate):
    """Laplacian of the edges (local node numbers, siemens) reduced onto keep, eliminating the other nodes."""
    full = np.zeros((count, count))
    for first, second, g in edges:
        first, second = int(first), int(second)
        if first == second:
            continue
        full[first, first] += g
        full[second, second] += g
        full[first, second] -= g
        full[second, first] -= g
    keep, eliminate = list(keep), list(eliminate)
    reduced = full[np.ix_(keep, keep)]
    if not eliminate:
        return reduced
    inner = full[np.ix_(eliminate, eliminate)]
    coupling = full[np.ix_(eliminate, keep)]
    scale = max(np.abs(inner).max(initial=0.0), 1.0)
    inner = inner + np.eye(len(eliminate)) * scale * 1e-12
    return reduced - coupling.T @ np.linalg.solve(inner, coupling)


# construction

def _normalise(boxes):
    boxes = np.asarray(boxes, np.int64).reshape(-1, 5)
    level = boxes[:, 0]
    x0, x1 = np.minimum(boxes[:, 1], boxes[:, 3]), np.maximum(boxes[:, 1], boxes[:, 3])
    y0, y1 = np.minimum(boxes[:, 2], boxes[:, 4]), np.maximum(boxes[:, 2], boxes[:, 4])
    boxes = np.stack([level, x0, y0, x1, y1], axis=1)
    return boxes[(x1 > x0) & (y1 > y0)]


def _shapes(wires, via_metal, size):
    """Wire rects with contained duplicates removed, plus landing rects made of via metal that touches no wire."""
    index = _RectIndex(wires, size)
    first, second = index.overlapping(wires)
    a, b = wires[first], wires[second]
    inside = ((first != second) & (a[:, 1] >= b[:, 1]) & (a[:, 2] >= b[:, 2]) & (a[:, 3] <= b[:, 3]) & (a[:, 4] <= b[:, 4]))
    same = (a[:, 1:] == b[:, 1:]).all(axis=1)
    inside &= ~same | (first > second)
    keep = np.ones(len(wires), bool)
    keep[first[inside]] = False
    wires = wires[keep]

    if len(via_metal):
        index = _RectIndex(wires, size)
        touching, _ = index.overlapping(via_metal)
        alone = np.ones(len(via_metal), bool)
        alone[touching] = False
        via_metal = via_metal[alone]
    if len(via_metal):
        first, second = _RectIndex(via_metal, size).overlapping(via_metal)
        labels = _components(len(via_metal), first, second)
        count = labels.max() + 1
        landing = np.zeros((count, 5), np.int64)
        landing[:, 0] = via_metal[np.unique(labels, return_index=True)[1], 0]
        landing[:, 1] = np.full(count, np.iinfo(np.int64).max)
        landing[:, 2] = np.full(count, np.iinfo(np.int64).max)
        landing[:, 3] = np.full(count, np.iinfo(np.int64).min)
        landing[:, 4] = np.full(count, np.iinfo(np.int64).min)
        np.minimum.at(landing[:, 1], labels, via_metal[:, 1])
        np.minimum.at(landing[:, 2], labels, via_metal[:, 2])
        np.maximum.at(landing[:, 3], labels, via_metal[:, 3])
        np.maximum.at(landing[:, 4], labels, via_metal[:, 4])
        wires = np.concatenate([wires, landing])
    return wires


def _via_points(tech, vias):
    """Bottom and top points of every supply via: one node at the via centre, or one for each cut of a large via."""
    bottom_points, top_points, cuts, levels = [], [], [], []
    for definition, level in _unique_rows(vias[:, [5, 1]]):
        group = vias[(vias[:, 5] == definition) & (vias[:, 1] == level)]
        offsets, weights = _cut_offsets(tech, int(definition), int(level))
        if offsets is None:
            xy, count = group[:, 2:4], group[:, 4]
        else:
            xy = (group[:, None, 2:4] + offsets[None, :, :]).reshape(-1, 2)
            count = np.tile(weights, len(group))
        bottom_points.append(np.column_stack([np.full(len(xy), level), xy]))
        top_points.append(np.column_stack([np.full(len(xy), level + 1), xy]))
        cuts.append(count)
        levels.append(np.full(len(xy), level))
    if not cuts:
        empty = np.zeros((0, 3), np.int64)
        return empty, empty, np.zeros(0, np.int64), np.zeros(0, np.int64)
    return np.concatenate(bottom_points), np.concatenate(top_points), np.concatenate(cuts), np.concatenate(levels)


def _cut_offsets(tech, definition, level):
    """(cut centres relative to the cut array's centre, effective cuts of each) for a via larger than the node
    pitch, else (None, None)."""
    if not 0 <= definition < len(tech.vias):
        return None, None
    spec = tech.vias[definition]
    cut_boxes = np.array(spec.get("cuts", []), np.int64).reshape(-1, 4)
    boxes = [spec[key][1] for key in ("bottom", "top") if spec.get(key)]
    boxes = np.concatenate([np.array(boxes, np.int64).reshape(-1, 4), cut_boxes])
    if len(cut_boxes) < 2:
        return None, None
    size = max(boxes[:, 2].max() - boxes[:, 0].min(), boxes[:, 3].max() - boxes[:, 1].min())
    if size < min(tech.node_pitch(level), tech.node_pitch(level + 1)):
        return None, None
    centres = np.stack([(cut_boxes[:, 0] + cut_boxes[:, 2]) // 2, (cut_boxes[:, 1] + cut_boxes[:, 3]) // 2], 1)
    middle = np.array([(cut_boxes[:, 0].min() + cut_boxes[:, 2].max()) // 2,
                       (cut_boxes[:, 1].min() + cut_boxes[:, 3].max()) // 2])
    weights = np.array([tech.effective_cuts(level, x1 - x0, y1 - y0) for x0, y0, x1, y1 in cut_boxes.tolist()], np.int64)
    return centres - middle, weights


def _cell_taps(boxes, cells, rails):
    """(cell, x, y) of every rail of the net whose centre line crosses the cell box under the cell's centre."""
    if len(rails) == 0 or len(cells) == 0:
        return np.zeros(0, np.int64), np.zeros(0, np.int64), np.zeros(0, np.int64)
    centre = (rails[:, 1] + rails[:, 3]) // 2
    order = np.argsort(centre, kind="stable")
    ys = centre[order]
    box = boxes[cells]
    low = np.searchsorted(ys, box[:, 1], "left")
    high = np.searchsorted(ys, box[:, 3], "right")
    rows, slots = _ragged(low, high)
    rail = order[slots]
    x = (box[rows, 0] + box[rows, 2]) // 2
    covered = (rails[rail, 0] <= x) & (x <= rails[rail, 2])
    found = _unique_rows(np.stack([cells[rows[covered]], x[covered], centre[rail[covered]]], 1))
    return found[:, 0], found[:, 1], found[:, 2]


def _merge(points, shared, pair_point, pair_rect, rects, tech):
    """Representative of every point after the solver's per-shape node merging.

    On each shape, nodes in more than one shape go first, then nodes on the shape's centre lines, then the
    rest, each in (x, y) order. A node that has not been merged takes every unmerged node of the shape within
    half the layer's node pitch (in x and in y), except shared nodes, which are never merged away.
    """
    representative = np.arange(len(points))
    order = np.lexsort((pair_point, pair_rect))
    pair_point, pair_rect = pair_point[order], pair_rect[order]
    starts = np.searchsorted(pair_rect, np.arange(len(rects) + 1))
    sizes = np.diff(starts)
    merged = np.zeros(len(points), bool)
    for rect in np.flatnonzero(sizes > 1):
        members = pair_point[starts[rect]:starts[rect + 1]]
        level, x0, y0, x1, y1 = rects[rect]
        radius = tech.node_pitch(int(level)) // 2
        horizontal = x1 - x0 >= y1 - y0
        along, across = (1, 2) if horizontal else (2, 1)
        t = points[members, along]
        perpendicular = points[members, across]
        is_shared = shared[members]
        if (perpendicular == perpendicular[0]).all():
            _merge_line(members, t, is_shared, radius, representative, merged)
        else:
            centre = ((x0 + x1) // 2, (y0 + y1) // 2)
            on_centre = (points[members, 1] == centre[0]) | (points[members, 2] == centre[1])
            _merge_area(members, points, is_shared, on_centre, along, across, radius, representative, merged)
    return representative


def _merge_line(members, t, is_shared, radius, representative, merged):
    order = np.argsort(t, kind="stable")
    members, t, is_shared = members[order], t[order], is_shared[order]
    free = ~is_shared & ~merged[members]
    if is_shared.any():
        shared_t = t[is_shared]
        shared_members = members[is_shared]
        first = np.searchsorted(shared_t, t - radius, "left")
        has = free & (first < len(shared_t))
        hit = np.flatnonzero(has)
        close = shared_t[first[hit]] <= t[hit] + radius
        taken = hit[close]
        representative[members[taken]] = shared_members[first[taken]]
        merged[members[taken]] = True
        free[taken] = False
    rest, rest_t = members[free], t[free]
    if len(rest) < 2:
        return
    reach = np.searchsorted(rest_t, rest_t + radius, "right").tolist()
    position = 0
    count = len(rest)
    while position < count:
        end = reach[position]
        if end > position + 1:
            representative[rest[position + 1:end]] = rest[position]
            merged[rest[position + 1:end]] = True
        position = max(end, position + 1)


def _merge_area(members, points, is_shared, on_centre, along, across, radius, representative, merged):
    x, y = points[members, 1], points[members, 2]
    group = np.where(is_shared, 0, np.where(on_centre, 1, 2))
    processing = np.lexsort((y, x, group))
    t = points[members, along]
    by_t = np.argsort(t, kind="stable")
    sorted_t = t[by_t]
    perpendicular = points[members, across]
    for local in processing:
        point = members[local]
        if merged[point]:
            continue
        low = np.searchsorted(sorted_t, t[local] - radius, "left")
        high = np.searchsorted(sorted_t, t[local] + radius, "right")
        near = by_t[low:high]
        near = near[(near != local) & ~is_shared[near] & ~merged[members[near]]
                    & (np.abs(perpendicular[near] - perpendicular[local]) <= radius)]
        if len(near):
            representative[members[near]] = point
            merged[members[near]] = True


def _connect(points, survivors, pair_point, pair_rect, rects, tech):
    """Wire edges of every shape: each node to its nearest node of the shape not yet taken, in (x, y) order."""
    keep = survivors[pair_point]
    pair_point, pair_rect = pair_point[keep], pair_rect[keep]
    order = np.lexsort((points[pair_point, 2], points[pair_point, 1], pair_rect))
    pair_point, pair_rect = pair_point[order], pair_rect[order]
    if len(pair_rect) == 0:
        return np.zeros((0, 2), np.int64), np.zeros(0, np.int64)
    boundary = np.flatnonzero(np.diff(pair_rect)) + 1
    starts = np.concatenate([[0], boundary])
    x, y = points[pair_point, 1], points[pair_point, 2]
    same_x = np.minimum.reduceat(x, starts) == np.maximum.reduceat(x, starts)
    same_y = np.minimum.reduceat(y, starts) == np.maximum.reduceat(y, starts)
    line = np.repeat(same_x | same_y, np.diff(np.concatenate([starts, [len(pair_rect)]])))
    follow = (pair_rect[:-1] == pair_rect[1:]) & line[:-1]
    first = [pair_point[:-1][follow]]
    second = [pair_point[1:][follow]]
    rect_of = [pair_rect[:-1][follow]]
    ends = np.concatenate([starts[1:], [len(pair_rect)]])
    for start, end in zip(starts[~(same_x | same_y)], ends[~(same_x | same_y)]):
        nodes = pair_point[start:end]
        xy = points[nodes, 1:3].astype(float)
        for position in range(len(nodes) - 1):
            distance = ((xy[position + 1:] - xy[position]) ** 2).sum(axis=1)
            other = position + 1 + int(np.argmin(distance))
            first.append(nodes[position:position + 1])
            second.append(nodes[other:other + 1])
            rect_of.append(pair_rect[start:start + 1])
    pairs = np.stack([np.concatenate(first), np.concatenate(second)], 1)
    return pairs, np.concatenate(rect_of)


def _via_definition(record):
    """A snapshot via definition from a change-list via_def record (a cut array centred on the origin)."""
    width, height = record["cut_size"]
    step_x, step_y = record.get("cut_spacing", [0, 0])
    rows, columns = int(record.get("rows", 1)), int(record.get("columns", 1))
    total_x = columns * width + (columns - 1) * step_x
    total_y = rows * height + (rows - 1) * step_y
    cuts = [[-total_x // 2 + column * (width + step_x), -total_y // 2 + row * (height + step_y),
             -total_x // 2 + column * (width + step_x) + width, -total_y // 2 + row * (height + step_y) + height]
            for row in range(rows) for column in range(columns)]
    array = [-total_x // 2, -total_y // 2, -total_x // 2 + total_x, -total_y // 2 + total_y]

    def grown(enclosure):
        return [array[0] - enclosure[0], array[1] - enclosure[1], array[2] + enclosure[0], array[3] + enclosure[1]]

    return {"name": record["name"], "cut": record.get("cut"), "bottom": [record["bottom"], grown(record["enclosure_bottom"])],
            "top": [record["top"], grown(record["enclosure_top"])], "cuts": cuts, "cut_count": len(cuts)}


def _candidate_rows(tech, net_id, candidates):
    """(technology with the candidates' via definitions, shape rows, supply via rows) of the candidates'
    metal, as the snapshot would hold it once written."""
    definitions = list(tech.vias)
    number = {definition["name"]: index for index, definition in enumerate(definitions)}
    shapes, vias = [], []
    for candidate in candidates:
        for record in candidate.via_defs:
            if record.get("name") not in number:
                number[record["name"]] = len(definitions)
                definitions.append(_via_definition(record))
        for strap in candidate.straps:
            shapes.append([net_id, tech.level_of(strap.layer), *[int(value) for value in strap.box], SUPPLY_WIRE])
        for via in candidate.vias:
            bottom = tech.level_of(via.bottom)
            index = number.get(via.via, -1)
            x, y = int(via.at[0]), int(via.at[1])
            vias.append([net_id, bottom, x, y, int(via.cuts), index])
            if index >= 0:
                for key, level in (("bottom", bottom), ("top", bottom + 1)):
                    box = definitions[index][key][1]
                    shapes.append([net_id, level, x + box[0], y + box[1], x + box[2], y + box[3], SUPPLY_VIA])
    extended = copy(tech)
    extended.vias = definitions
    return extended, np.array(shapes, np.int64).reshape(-1, 7), np.array(vias, np.int64).reshape(-1, 6)


def build(info, arrays, net, tech=None, tapped=None, top_level=0, extra=()):
    """The Network of one supply net from a snapshot (info: snapshot.json as a dict, arrays: snapshot.npz).

    Wires, supply via metal, block pins and macro supply pins of the net are its metal. Nodes sit at shape
    centres, shape overlaps, via cuts, instance supply pins (a standard cell's pin is taken as the rail of the
    net under its centre), feed pins and every node pitch along the top layer, and are then merged per shape.
    Where the snapshot lists cell supply pins (kind 3 on M1 or M2), only cells with a pin of this net on the
    rail are tapped. tapped (bool per instance) limits the tapped standard cells further. The solver spreads
    extra nodes along the net's top layer only, so a network that will carry straps on a higher layer is
    built with top_level set to that layer's level. extra candidates of this net are built in as if written.
    """
    tech = tech or Technology(info)
    ids = _net_ids(info)
    if net not in ids:
        raise SnapshotError(f"net {net} is not in the snapshot")
    kind = {entry["name"]: entry.get("type") for entry in info["nets"]}[net]
    if kind not in ("POWER", "GROUND"):
        raise SnapshotError(f"net {net} is {kind}, not a supply net")
    net_id = ids[net]
    size = max(int(tech.dbu * BIN_UM), 1)
    notes = []

    shapes = np.asarray(arrays["shapes"], np.int64).reshape(-1, 7)
    vias = np.asarray(arrays.get("supply_vias", np.zeros((0, 6))), np.int64).reshape(-1, 6)
    source = (info, arrays, tapped, top_level)
    extra = tuple(candidate for candidate in extra if candidate.net == net)
    if extra:
        tech, added_shapes, added_vias = _candidate_rows(tech, net_id, extra)
        shapes = np.concatenate([shapes, added_shapes])
        vias = np.concatenate([vias, added_vias])
    mine = shapes[(shapes[:, 0] == net_id) & (shapes[:, 1] >= 1)]
    wires = [mine[np.isin(mine[:, 6], (SUPPLY_WIRE, PIN, MACRO_PIN)), 1:6]]
    via_metal = _normalise(mine[mine[:, 6] == SUPPLY_VIA, 1:6])
    pins = [[tech.level_of(pin["layer"]), *pin["box"]] for pin in info.get("pins", []) if pin.get("net") == net]
    feed = _feed_boxes(info, tech, net)
    if not feed:
        raise SnapshotError(f"net {net} has no feed pins")
    wires.append(np.array(pins, np.int64).reshape(-1, 5))
    wires.append(np.array([[level, *box] for level, box in feed], np.int64).reshape(-1, 5))
    wires = _normalise(np.concatenate(wires))
    rects = _shapes(wires, via_metal, size)
    index = _RectIndex(rects, size)

    # points
    parts = [np.stack([rects[:, 0], (rects[:, 1] + rects[:, 3]) // 2, (rects[:, 2] + rects[:, 4]) // 2], 1)]
    first, second = index.overlapping(rects)
    distinct = first < second
    first, second = first[distinct], second[distinct]
    a, b = rects[first], rects[second]
    parts.append(np.stack([a[:, 0], (np.maximum(a[:, 1], b[:, 1]) + np.minimum(a[:, 3], b[:, 3])) // 2,
                           (np.maximum(a[:, 2], b[:, 2]) + np.minimum(a[:, 4], b[:, 4])) // 2], 1))

    vias = vias[vias[:, 0] == net_id]
    via_bottom, via_top, via_cuts, via_level = _via_points(tech, vias)
    parts += [via_bottom, via_top]

    inst_box = np.asarray(arrays["inst_box"], np.int64).reshape(-1, 4)
    inst_macro = np.asarray(arrays["inst_macro"], bool)
    count = len(inst_box)
    tap_inst, tap_points = [], []
    rails = mine[(mine[:, 6] == SUPPLY_WIRE)]
    cell_pins = mine[(mine[:, 6] == PIN) & (mine[:, 1] <= 2)]
    pin_keys = set(zip(cell_pins[:, 1].tolist(), cell_pins[:, 2].tolist(), cell_pins[:, 4].tolist(),
                       ((cell_pins[:, 3] + cell_pins[:, 5]) // 2).tolist()))
    wanted = ~inst_macro if tapped is None else ~inst_macro & np.asarray(tapped, bool)
    pending = np.flatnonzero(wanted)
    for level in (1, 2):
        layer_rails = rails[(rails[:, 1] == level) & (rails[:, 4] - rails[:, 2] > rails[:, 5] - rails[:, 3]), 2:6]
        cells, x, y = _cell_taps(inst_box, pending, layer_rails)
        if pin_keys:
            # the snapshot lists the pins that are on the net, so a cell without one draws nothing here
            listed = np.array([(level, box[0], box[2], row) in pin_keys
                               for box, row in zip(inst_box[cells].tolist(), y.tolist())], bool)
            cells, x, y = cells[listed], x[listed], y[listed]
        tap_inst.append(cells)
        tap_points.append(np.stack([np.full(len(cells), level), x, y], 1))
        pending = pending[~np.isin(pending, cells)]
    macro_pins = mine[mine[:, 6] == MACRO_PIN]
    centre = np.stack([(macro_pins[:, 2] + macro_pins[:, 4]) // 2, (macro_pins[:, 3] + macro_pins[:, 5]) // 2], 1)
    for macro in np.flatnonzero(inst_macro):
        x0, y0, x1, y1 = inst_box[macro]
        inside = (x0 <= centre[:, 0]) & (centre[:, 0] <= x1) & (y0 <= centre[:, 1]) & (centre[:, 1] <= y1)
        tap_inst.append(np.full(inside.sum(), macro))
        tap_points.append(np.column_stack([macro_pins[inside, 1], centre[inside]]))
    tap_inst = np.concatenate(tap_inst).astype(np.int64)
    tap_points = np.concatenate(tap_points).astype(np.int64).reshape(-1, 3)
    parts.append(tap_points)
    feed_boxes = np.array([[level, *box] for level, box in feed], np.int64)
    parts.append(np.stack([feed_boxes[:, 0], (feed_boxes[:, 1] + feed_boxes[:, 3]) // 2,
                           (feed_boxes[:, 2] + feed_boxes[:, 4]) // 2], 1))

    top = max(int(max(part[:, 0].max() for part in parts if len(part))), int(top_level))
    pitch = tech.node_pitch(top)
    for x0, y0, x1, y1 in rects[rects[:, 0] == top, 1:]:
        if x1 - x0 > y1 - y0:
            along = np.arange(x0 + pitch // 2, x1 + 1, pitch)
            parts.append(np.stack([np.full(len(along), top), along, np.full(len(along), (y0 + y1) // 2)], 1))
        else:
            along = np.arange(y0 + pitch // 2, y1 + 1, pitch)
            parts.append(np.stack([np.full(len(along), top), np.full(len(along), (x0 + x1) // 2), along], 1))

    everything = np.concatenate([part.astype(np.int64).reshape(-1, 3) for part in parts])
    points, inverse = _unique_rows(everything, return_inverse=True)
    inverse = inverse.reshape(-1)
    offsets = np.cumsum([0] + [len(part) for part in parts])
    via_slot = 2 + 0
    bottom_ids = inverse[offsets[via_slot]:offsets[via_slot + 1]]
    top_ids = inverse[offsets[via_slot + 1]:offsets[via_slot + 2]]
    tap_ids = inverse[offsets[via_slot + 2]:offsets[via_slot + 3]]

    # merging and wire edges
    pair_point, pair_rect = index.containing(points[:, 0], points[:, 1], points[:, 2])
    shared = np.bincount(pair_point, minlength=len(points)) > 1
    representative = _merge(points, shared, pair_point, pair_rect, rects, tech)
    survivors = representative == np.arange(len(points))
    node_of = np.cumsum(survivors) - 1
    pairs, pair_rects = _connect(points, survivors, pair_point, pair_rect, rects, tech)
    delta = np.abs(points[pairs[:, 1], 1:] - points[pairs[:, 0], 1:])
    length = delta.max(axis=1)
    box = rects[pair_rects]
    width = np.where(delta[:, 0] > delta[:, 1], box[:, 4] - box[:, 2], box[:, 3] - box[:, 1])
    sheet = np.array([tech.ohms_per_square[int(level)] for level in box[:, 0]]) if len(box) else np.zeros(0)
    valid = (length > 0) & (width > 0)
    wire_a, wire_b = node_of[pairs[valid, 0]], node_of[pairs[valid, 1]]
    wire_g = width[valid] / (length[valid] * sheet[valid])
    wire_rect = pair_rects[valid]

    # via edges
    via_a, via_b = node_of[representative[bottom_ids]], node_of[representative[top_ids]]
    via_g = np.array([tech.via_siemens(int(level), int(cuts)) for level, cuts in zip(via_level, via_cuts)])
    real = via_a != via_b
    via_a, via_b, via_g = via_a[real], via_b[real], via_g[real].reshape(-1)

    # parallel edges add up
    edge_a = np.concatenate([wire_a, via_a])
    edge_b = np.concatenate([wire_b, via_b])
    edge_g = np.concatenate([wire_g, via_g])
    edge_kind = np.concatenate([np.full(len(wire_a), WIRE, np.int8), np.full(len(via_a), VIA, np.int8)])
    edge_rect = np.concatenate([wire_rect, np.full(len(via_a), -1, np.int64)])
    low, high = np.minimum(edge_a, edge_b), np.maximum(edge_a, edge_b)
    keys, first, group = _unique_rows(np.stack([low, high], 1), return_index=True, return_inverse=True)
    group = group.reshape(-1)
    edge_g = np.bincount(group, weights=edge_g, minlength=len(keys))
    edge_a, edge_b = keys[:, 0], keys[:, 1]
    edge_kind, edge_rect = edge_kind[first], edge_rect[first]

    xy = points[survivors, 1:3]
    level = points[survivors, 0].astype(np.int16)
    nodes = len(xy)

    # instances
    inst_node = np.full(count, -1, np.int64)
    inst_ohms = np.zeros(count)
    tap_nodes = node_of[representative[tap_ids]]
    taps = _unique_rows(np.stack([tap_inst, tap_nodes], 1))
    per_inst = np.bincount(taps[:, 0], minlength=count)
    single = taps[per_inst[taps[:, 0]] == 1]
    inst_node[single[:, 0]] = single[:, 1]
    inst_ohms[single[:, 0]] = TERMINAL_OHMS
    multiple = np.flatnonzero(per_inst > 1)
    extra_xy = np.zeros((len(multiple), 2), np.int64)
    terminal_a, terminal_b = [], []
    for number, inst in enumerate(multiple):
        linked = taps[taps[:, 0] == inst, 1]
        inst_node[inst] = nodes + number
        extra_xy[number] = xy[linked].mean(axis=0).astype(np.int64)
        terminal_a.append(np.full(len(linked), nodes + number))
        terminal_b.append(linked)
    if len(multiple):
        terminal_a, terminal_b = np.concatenate(terminal_a), np.concatenate(terminal_b)
        edge_a = np.concatenate([edge_a, terminal_a])
        edge_b = np.concatenate([edge_b, terminal_b])
        edge_g = np.concatenate([edge_g, np.full(len(terminal_a), 1.0 / TERMINAL_OHMS)])
        edge_kind = np.concatenate([edge_kind, np.full(len(terminal_a), TERMINAL, np.int8)])
        edge_rect = np.concatenate([edge_rect, np.full(len(terminal_a), -1, np.int64)])
        xy = np.concatenate([xy, extra_xy])
        level = np.concatenate([level, np.zeros(len(multiple), np.int16)])
    untapped = np.flatnonzero(inst_node < 0)
    if len(untapped):
        notes.append(f"{len(untapped)} instances have no supply pin on {net}")

    # feed nodes
    fixed = np.zeros(len(xy), bool)
    for feed_level, (x0, y0, x1, y1) in feed:
        on_layer = level == feed_level
        inside = on_layer & (x0 <= xy[:, 0]) & (xy[:, 0] <= x1) & (y0 <= xy[:, 1]) & (xy[:, 1] <= y1)
        if inside.any():
            fixed |= inside
            continue
        _, touched = index.overlapping(np.array([[feed_level, x0, y0, x1, y1]]))
        near = np.zeros(len(xy), bool)
        for rect in touched:
            level_r, rx0, ry0, rx1, ry1 = rects[rect]
            near[:nodes] |= (on_layer[:nodes] & (rx0 <= xy[:nodes, 0]) & (xy[:nodes, 0] <= rx1)
                             & (ry0 <= xy[:nodes, 1]) & (xy[:nodes, 1] <= ry1))
        if near.any():
            candidates = np.flatnonzero(near)
            gap_x = np.maximum(np.maximum(x0 - xy[candidates, 0], xy[candidates, 0] - x1), 0)
            gap_y = np.maximum(np.maximum(y0 - xy[candidates, 1], xy[candidates, 1] - y1), 0)
            fixed[candidates[np.argmin(np.hypot(gap_x, gap_y))]] = True
        else:
            notes.append(f"feed shape {tech.name[feed_level]} {x0} {y0} {x1} {y1} of {net} touches no node")
    if not fixed.any():
        raise SnapshotError(f"no node of {net} lies under its feed pins")

    names = arrays.get("inst_name")
    return Network(net=net, power=kind == "POWER", tech=tech, xy=xy, level=level, edge_a=edge_a, edge_b=edge_b,
                   edge_g=edge_g, edge_kind=edge_kind, edge_rect=edge_rect, fixed=fixed, rects=rects,
                   inst_node=inst_node, inst_ohms=inst_ohms, inst_names=None if names is None else np.asarray(names),
                   added=tuple(candidate.id for candidate in extra), extra=extra, notes=notes, source=source,
                   point_keys=_point_key(points[:, 0], points[:, 1:3]), point_node=node_of[representative])


def build_supplies(info, arrays, power=None, ground=None, tapped=None, top_level=0):
    """Networks of the power and the ground net, as {name: Network}; the nets default to the snapshot's supplies
    (see build for tapped and top_level)."""
    tech = Technology(info)
    powers, grounds = _supply_names(info)
    power = power or (powers[0] if len(powers) == 1 else None)
    ground = ground or (grounds[0] if len(grounds) == 1 else None)
    if power is None or ground is None:
        raise SnapshotError(f"name the supply nets: power {powers}, ground {grounds}")
    return {power: build(info, arrays, power, tech, tapped, top_level),
            ground: build(info, arrays, ground, tech, tapped, top_level)}
