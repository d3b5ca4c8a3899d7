"""A database snapshot (snapshot.json and snapshot.npz) as plain Python and NumPy objects."""

import json
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SIGNAL_WIRE, SUPPLY_WIRE, SUPPLY_VIA, PIN, OBSTRUCTION, MACRO_PIN = range(6)
KINDS = ("signal", "supply wire", "supply via", "pin", "obstruction", "macro pin")


class SnapshotError(ValueError):
    """A snapshot that is missing, incomplete or does not fit its format."""


@dataclass
class Layer:
    """A routing layer. Lengths are database units; ``horizontal`` is its preferred direction."""

    name: str
    level: int
    direction: str
    pitch: int
    width: int
    offset: int
    min_spacing: int
    spacing_widths: np.ndarray
    spacing_values: np.ndarray
    width_table: list
    eol: dict
    eol_keepout: dict
    corner: dict
    min_area: int
    ohms_per_square: float
    tracks: np.ndarray = field(repr=False)

    @property
    def horizontal(self):
        return self.direction == "H"

    def spacing(self, width):
        """Spacing that a shape of this width (the wider of two shapes) needs, from the spacing table."""
        width = np.asarray(width)
        slot = np.searchsorted(self.spacing_widths, width, side="right") - 1
        return self.spacing_values[np.clip(slot, 0, len(self.spacing_values) - 1)]

    @property
    def end_to_end(self):
        """Spacing that a line end needs to a shape in line with it."""
        eol = self.eol or {}
        return max(self.min_spacing, eol.get("spacing") or 0, eol.get("end_to_end") or 0)

    @property
    def line_end(self):
        """Spacing that a line end needs in line with another shape: the end-to-end rule, or the end-of-line
        keep-out ahead of it, which the router's checker applies in line as well."""
        return max(self.end_to_end, (self.eol_keepout or {}).get("forward") or 0)

    @property
    def corner_margin(self):
        """Distance along the preferred direction that keeps a strap end clear of corner and keep-out rules."""
        corner = (self.corner or {}).get("spacing") or 0
        forward = (self.eol_keepout or {}).get("forward") or 0
        return max(self.min_spacing, corner, forward)

    @property
    def track_pitch(self):
        steps = np.diff(self.tracks)
        return int(steps.min()) if len(steps) else self.pitch

    def tracks_taken(self, width):
        """Tracks that a strap of this width centred on a track takes: those under it and those beside it where
        a minimum-width wire would break the spacing of the wider shape."""
        reach = width // 2 + self.width // 2 + int(self.spacing(max(width, self.width)))
        pitch = self.track_pitch
        return 2 * ((reach - 1) // pitch) + 1

    def strap_widths(self, max_taken=7):
        """Widths a strap may take: width-table values that span an odd number of tracks, so that the centreline
        stays on a track, and take at most max_taken tracks."""
        allowed = self.width_table or [self.width]
        pitch = self.track_pitch
        widths = []
        for tracks in range(1, 64, 2):
            width = (tracks - 1) * pitch + self.width
            if width > max(allowed) or self.tracks_taken(width) > max_taken:
                break
            if width in allowed:
                widths.append(width)
        return widths


@dataclass
class Cut:
    """A cut layer between routing levels ``level`` and ``level + 1``."""

    name: str
    level: int
    below: str
    above: str
    ohms_per_cut: float
    width: int
    length: int
    spacing: int
    enclosure_below: list
    enclosure_above: list
    classes: list


class Snapshot:
    """The snapshot of one database, as written by ``pdnaugment/odb/export.py``.

    ``shapes`` is int64 [N, 7] (net id, level, x0, y0, x1, y1, kind), ``cut_shapes`` int64 [C, 6] (net id,
    cut level, x0, y0, x1, y1) and ``supply_vias`` int64 [M, 6] (net id, cut level, x, y, cuts, via index).
    """

    def __init__(self, info, arrays):
        try:
            self.info = info
            self.dbu = int(info["dbu"])
            self.die = tuple(info["die"])
            self.core = tuple(info["core"])
            self.layers = [self._layer(entry) for entry in sorted(info["layers"], key=lambda entry: entry["level"])]
            self.cuts = [Cut(entry["name"], int(entry["level"]), entry["below"], entry["above"], float(entry["ohms_per_cut"]),
                             int(entry["width"]), int(entry.get("length", entry["width"])), int(entry["spacing"]),
                             entry["enclosure_below"], entry["enclosure_above"], entry.get("classes", []))
                         for entry in info["cuts"]]
            self.vias = info["vias"]
            self.via_rules = info.get("via_rules", [])
            self.nets = info["nets"]
            self.macros = info.get("macros", [])
            self.pins = info.get("pins", [])
            self.feed = info.get("feed", {})
            self.shapes = np.asarray(arrays["shapes"], np.int64).reshape(-1, 7)
            self.cut_shapes = np.asarray(arrays.get("cut_shapes", np.zeros((0, 6))), np.int64).reshape(-1, 6)
            self.supply_vias = np.asarray(arrays["supply_vias"], np.int64).reshape(-1, 6)
            self.inst_name = np.asarray(arrays["inst_name"])
            self.inst_box = np.asarray(arrays["inst_box"], np.int64).reshape(-1, 4)
            self.inst_macro = np.asarray(arrays["inst_macro"], bool)
            self.inst_master = np.asarray(arrays["inst_master"])
        except KeyError as missing:
            raise SnapshotError(f"the snapshot has no {missing}") from None
        self.net_id = {net["name"]: int(net["id"]) for net in self.nets}
        self.net_name = {int(net["id"]): net["name"] for net in self.nets}
        self.net_type = {int(net["id"]): net["type"] for net in self.nets}
        self.via_index = {via["name"]: index for index, via in enumerate(self.vias)}
        self._by_name = {layer.name: layer for layer in self.layers}

    @staticmethod
    def _layer(entry):
        table = entry.get("spacing_table") or {"widths": [0], "spacings": [entry["min_spacing"]]}
        grids = entry.get("track_grids") or ([entry["tracks"]] if entry.get("tracks") else [])
        tracks = np.unique(np.concatenate([grid["origin"] + grid["step"] * np.arange(grid["count"], dtype=np.int64)
                                           for grid in grids])) if grids else np.zeros(0, np.int64)
        return Layer(entry["name"], int(entry["level"]), entry["direction"], int(entry["pitch"]), int(entry["width"]),
                     int(entry.get("offset", 0)), int(entry["min_spacing"]), np.asarray(table["widths"], np.int64),
                     np.asarray(table["spacings"], np.int64), list(entry.get("width_table") or []), entry.get("eol"),
                     entry.get("eol_keepout"), entry.get("corner_spacing"), int(entry.get("min_area", 0)),
                     float(entry["ohms_per_square"]), tracks.astype(np.int64))

    @classmethod
    def load(cls, folder):
        """Read snapshot.json and snapshot.npz from a folder."""
        folder = Path(folder)
        try:
            with open(folder / "snapshot.json") as stream:
                info = json.load(stream)
            with np.load(folder / "snapshot.npz", allow_pickle=False) as archive:
                arrays = {name: archive[name] for name in archive.files}
        except FileNotFoundError as error:
            raise SnapshotError(f"no snapshot in {folder}: {error.filename}") from None
        return cls(info, arrays)

    def layer(self, key):
        """A routing layer by name (M5) or level (5)."""
        if isinstance(key, str):
            if key not in self._by_name:
                raise SnapshotError(f"no routing layer {key}")
            return self._by_name[key]
        if not 1 <= int(key) <= len(self.layers):
            raise SnapshotError(f"no routing level {key}")
        return self.layers[int(key) - 1]

    def cut(self, key):
        """A cut layer by name (V5) or by the routing level below it (5)."""
        for cut in self.cuts:
            if cut.name == key or cut.level == key:
                return cut
        raise SnapshotError(f"no cut layer {key}")

    def supplies(self):
        """Names of the power and ground nets."""
        return [net["name"] for net in self.nets if net["type"] in ("POWER", "GROUND")]

    def protected_ids(self, names=()):
        """Ids of the protected nets: those the snapshot marks, and the named ones."""
        missing = [name for name in names if name not in self.net_id]
        if missing:
            raise SnapshotError(f"the protected net {missing[0]} is not in the design")
        ids = {int(net["id"]) for net in self.nets if net.get("protected")}
        return ids | {self.net_id[name] for name in names}

    def feed_boxes(self, net):
        """(level, box) of the feed pins of a supply net."""
        entry = self.feed.get(net)
        if not entry:
            return []
        level = self.layer(entry["layer"]).level
        return [(level, tuple(box)) for box in entry["boxes"]]

    def to_um(self, value):
        return value / self.dbu
