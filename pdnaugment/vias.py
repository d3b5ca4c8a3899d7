"""Via arrays that tie an added strap to the grid, built from the technology's cut classes, fixed vias and
generate rules and held to the deck's cut spacing and enclosures."""

from dataclasses import dataclass
from functools import cached_property

import numpy as np

# The deck asks more than the technology LEF in places: V6 and V7 cuts 45 nm apart (pdngen's default 34 nm
# arrays break it), and V1 to V3 cuts 27 to 30 nm apart when they are not aligned. Array spacing is between
# aligned cuts of one array, clearance is to any other cut.
DECK_ARRAY_SPACING = {"V1": 18, "V2": 18, "V3": 34, "V4": 34, "V5": 34, "V6": 46, "V7": 46}
DECK_CLEARANCE = {"V1": 30, "V2": 30, "V3": 34, "V4": 34, "V5": 34, "V6": 46, "V7": 46}
# the metal's overhang past the cut along its own direction, below and above each cut layer
DECK_END_ENCLOSURE = {"V1": (5, 5), "V2": (5, 5), "V3": (5, 11), "V4": (11, 11), "V5": (11, 11), "V6": (11, 11),
                      "V7": (11, 11)}


@dataclass(frozen=True)
class ViaDef:
    """A via array. Sizes in database units; enclosures are (x, y) overhangs of each metal past the cut array."""

    cut: str
    bottom: str
    top: str
    cut_size: tuple
    cut_spacing: tuple
    rows: int
    columns: int
    enclosure_bottom: tuple
    enclosure_top: tuple
    cuts: int  # equivalent cut count, for resistance
    tech_via: str = ""  # a technology via with exactly these shapes, used in its place

    @cached_property
    def name(self):
        if self.tech_via:
            return self.tech_via
        return "pdna_{}_{}x{}_{}x{}_{}x{}_{}x{}_{}x{}".format(self.cut, *self.cut_size, self.rows, self.columns,
                                                           *self.cut_spacing, *self.enclosure_bottom, *self.enclosure_top)

    @property
    def array(self):
        """Size (x, y) of the cut array."""
        return (self.columns * self.cut_size[0] + (self.columns - 1) * self.cut_spacing[0],
                self.rows * self.cut_size[1] + (self.rows - 1) * self.cut_spacing[1])

    def metal(self, at, which):
        """Box of the bottom or top metal with the via's origin at (x, y)."""
        enclosure = self.enclosure_bottom if which == "bottom" else self.enclosure_top
        width, height = self.array
        x, y = at
        return (x - width // 2 - enclosure[0], y - height // 2 - enclosure[1],
                x + width - width // 2 + enclosure[0], y + height - height // 2 + enclosure[1])

    def cut_boxes(self, at):
        """Boxes of every cut with the via's origin at (x, y)."""
        width, height = self.array
        x0, y0 = at[0] - width // 2, at[1] - height // 2
        boxes = []
        for row in range(self.rows):
            for column in range(self.columns):
                left = x0 + column * (self.cut_size[0] + self.cut_spacing[0])
                bottom = y0 + row * (self.cut_size[1] + self.cut_spacing[1])
                boxes.append((left, bottom, left + self.cut_size[0], bottom + self.cut_size[1]))
        return boxes

    def record(self):
        """The change list's via_def record."""
        return {"type": "via_def", "name": self.name, "cut": self.cut, "bottom": self.bottom, "top": self.top,
                "cut_size": list(self.cut_size), "cut_spacing": list(self.cut_spacing), "rows": self.rows,
                "columns": self.columns, "enclosure_bottom": list(self.enclosure_bottom),
                "enclosure_top": list(self.enclosure_top)}


def from_record(record, cuts=None):
    """A ViaDef from a change list's via_def record (cuts: its equivalent cut count, when known)."""
    rows, columns = int(record["rows"]), int(record["columns"])
    return ViaDef(record["cut"], record["bottom"], record["top"], tuple(record["cut_size"]), tuple(record["cut_spacing"]),
                  rows, columns, tuple(record["enclosure_bottom"]), tuple(record["enclosure_top"]),
                  cuts if cuts is not None else rows * columns)


def fit(extent, size, spacing):
    """How many cuts of a size fit side by side within an extent."""
    if extent < size:
        return 0
    return (extent + spacing) // (size + spacing)


class ViaBuilder:
    """Builds the via arrays of one technology (a Snapshot) for the crossings of two wires."""

    def __init__(self, snapshot):
        self.snapshot = snapshot
        self.tech_vias = [via for via in snapshot.vias if via.get("tech")]

    def cut_layer(self, bottom_level):
        return self.snapshot.cut(bottom_level)

    def array_spacing(self, cut):
        return max(cut.spacing, DECK_ARRAY_SPACING.get(cut.name, 0))

    def clearance(self, cut):
        return max(self.array_spacing(cut), DECK_CLEARANCE.get(cut.name, 0))

    def end_enclosure(self, cut):
        below, above = DECK_END_ENCLOSURE.get(cut.name, (0, 0))
        return (max(below, max(pair[0] for pair in cut.enclosure_below)),
                max(above, max(pair[0] for pair in cut.enclosure_above)))

    def options(self, cut, x_extent, y_extent, bottom_width, top_width):
        """Cut shapes (size x, size y, spacing x, spacing y, cuts each) that may fill an x by y crossing."""
        spacing = self.array_spacing(cut)
        found = []
        classes = cut.classes or [{"name": cut.name, "width": cut.width, "length": cut.length, "cuts": 1}]
        default = classes[0]
        found.append((default["width"], default["length"], spacing, spacing, 1))
        if default["width"] != default["length"]:
            found.append((default["length"], default["width"], spacing, spacing, 1))
        for entry in classes[1:]:
            if entry["length"] == x_extent:
                found.append((entry["length"], entry["width"], spacing, spacing, entry["cuts"]))
            if entry["length"] == y_extent:
                found.append((entry["width"], entry["length"], spacing, spacing, entry["cuts"]))
        for rule in self.snapshot.via_rules:
            parts = {part["layer"]: part for part in rule["layers"]}
            if cut.name not in parts or cut.below not in parts or cut.above not in parts or "rect" not in parts[cut.name]:
                continue
            fits = all("width" not in parts[name] or parts[name]["width"][0] <= width <= parts[name]["width"][-1]
                       for name, width in ((cut.below, bottom_width), (cut.above, top_width)))
            if not fits:
                continue
            x0, y0, x1, y1 = parts[cut.name]["rect"]
            pitch = parts[cut.name].get("spacing", [x1 - x0 + spacing, y1 - y0 + spacing])
            found.append((x1 - x0, y1 - y0, max(spacing, pitch[0] - (x1 - x0)), max(spacing, pitch[1] - (y1 - y0)),
                          self._class_cuts(cut, x1 - x0, y1 - y0)))
        return found

    @staticmethod
    def _class_cuts(cut, width, height):
        for entry in cut.classes:
            if {width, height} == {entry["width"], entry["length"]}:
                return entry["cuts"]
        return 1

    def tie(self, bottom_level, x_extent, y_extent, bottom_horizontal, bottom_width=None, top_width=None,
            pad_bottom=None, pad_top=None):
        """The via with the most cuts that fills an x by y crossing between bottom_level and the level above.

        Each metal overhangs the array only along its own direction (bottom_horizontal says which way the bottom
        wire runs), so the via adds no metal across either wire. pad_bottom and pad_top give a metal box size
        (x, y) that the via's metal must take exactly instead, for a landing shared by two vias of a stack.
        Returns None when no cut fits.
        """
        cut = self.cut_layer(bottom_level)
        bottom_width = bottom_width if bottom_width is not None else (y_extent if bottom_horizontal else x_extent)
        top_width = top_width if top_width is not None else (x_extent if bottom_horizontal else y_extent)
        end_bottom, end_top = self.end_enclosure(cut)
        best = None
        for size_x, size_y, spacing_x, spacing_y, each in self.options(cut, x_extent, y_extent, bottom_width, top_width):
            # The deck wants every cut as wide as the upper metal across it, or at least on one of its long
            # edges (V*.AUX.2), so across the upper metal an array has one cut that fills it or two on its edges.
            if bottom_horizontal:
                across = self._across(size_x, spacing_x, x_extent)
                if across is None:
                    continue
                columns, spacing_x = across
                rows = fit(y_extent, size_y, spacing_y)
            else:
                across = self._across(size_y, spacing_y, y_extent)
                if across is None:
                    continue
                rows, spacing_y = across
                columns = fit(x_extent, size_x, spacing_x)
            if not columns or not rows:
                continue
            score = (rows * columns * each, -rows * columns)
            if best is None or score > best[0]:
                best = (score, (size_x, size_y), (spacing_x, spacing_y), rows, columns, rows * columns * each)
        if best is None:
            return None
        _, size, spacing, rows, columns, count = best
        width = columns * size[0] + (columns - 1) * spacing[0]
        height = rows * size[1] + (rows - 1) * spacing[1]
        enclosure_bottom = (end_bottom, 0) if bottom_horizontal else (0, end_bottom)
        enclosure_top = (0, end_top) if bottom_horizontal else (end_top, 0)
        if pad_bottom is not None:
            enclosure_bottom = self._exact(pad_bottom, width, height)
        if pad_top is not None:
            enclosure_top = self._exact(pad_top, width, height)
        if enclosure_bottom is None or enclosure_top is None:
            return None
        via = ViaDef(cut.name, cut.below, cut.above, size, spacing, rows, columns, enclosure_bottom, enclosure_top, count)
        return self._as_tech(via)

    @staticmethod
    def _across(size, spacing, extent):
        """(count, spacing) of cuts across the upper metal: one that fills it, or two on its edges."""
        if size == extent:
            return 1, spacing
        if 2 * size + spacing <= extent:
            return 2, extent - 2 * size
        return None

    @staticmethod
    def _exact(pad, width, height):
        extra_x, extra_y = pad[0] - width, pad[1] - height
        if extra_x < 0 or extra_y < 0 or extra_x % 2 or extra_y % 2:
            return None
        return (extra_x // 2, extra_y // 2)

    def _as_tech(self, via):
        if via.rows != 1 or via.columns != 1:
            return via
        origin = (0, 0)
        want = {"bottom": via.metal(origin, "bottom"), "top": via.metal(origin, "top"), "cut": via.cut_boxes(origin)[0]}
        for entry in self.tech_vias:
            if entry.get("cut") != via.cut or len(entry["cuts"]) != 1:
                continue
            if (tuple(entry["bottom"][1]) == want["bottom"] and tuple(entry["top"][1]) == want["top"]
                    and tuple(entry["cuts"][0]) == want["cut"] and entry["bottom"][0] == via.bottom):
                return ViaDef(via.cut, via.bottom, via.top, via.cut_size, via.cut_spacing, 1, 1, via.enclosure_bottom,
                              via.enclosure_top, via.cuts, entry["name"])
        return via

    def landing(self, level, x_span, y_span):
        """Size (x, y) of a landing pad on an intermediate level that holds arrays spanning x_span by y_span
        (with the overhangs already added), grown to the layer's minimum area along its own direction."""
        layer = self.snapshot.layer(level)
        x, y = x_span, y_span
        if layer.min_area:
            if layer.horizontal:
                x = max(x, -(-layer.min_area // max(y, 1)))
            else:
                y = max(y, -(-layer.min_area // max(x, 1)))
        return (x + x % 2, y + y % 2)

    def stack(self, top_level, bottom_level, strap_width, target_width):
        """The vias of a stack from a vertical strap on top_level down to a horizontal wire on bottom_level, all
        centred on the point where the two cross, with a landing pad on each level between; None when a level
        has no fit.

        A landing pad runs along its own layer. A horizontal one is one wire high; a vertical one is as wide as
        the width table allows under the strap, so that it holds as many cuts as the strap does. Returns (list of
        ViaDef from the bottom up, {level: pad size (x, y)}).
        """
        pad_width = {}
        for level in range(bottom_level + 1, top_level):
            layer = self.snapshot.layer(level)
            if layer.horizontal:
                pad_width[level] = (None, layer.width)
            else:
                allowed = [width for width in (layer.width_table or [layer.width]) if width <= strap_width]
                pad_width[level] = (max(allowed) if allowed else layer.width, None)

        def limit(level, axis):
            if level == top_level:
                return strap_width if axis == 0 else None
            if level == bottom_level:
                return target_width if axis == 1 else None
            return pad_width[level][axis]

        arrays = []
        for level in range(bottom_level, top_level):
            x_limits = [value for value in (limit(level, 0), limit(level + 1, 0)) if value is not None]
            y_limits = [value for value in (limit(level, 1), limit(level + 1, 1)) if value is not None]
            if not x_limits or not y_limits:
                return None
            via = self.tie(level, min(x_limits), min(y_limits), self.snapshot.layer(level).horizontal)
            if via is None:
                return None
            arrays.append(via)

        sizes = {}
        for level in pad_width:
            below, above = arrays[level - bottom_level - 1], arrays[level - bottom_level]
            end_below = self.end_enclosure(self.cut_layer(level - 1))[1]
            end_above = self.end_enclosure(self.cut_layer(level))[0]
            if self.snapshot.layer(level).horizontal:
                x = max(below.array[0] + 2 * end_below, above.array[0] + 2 * end_above)
                y = pad_width[level][1]
            else:
                x = pad_width[level][0]
                y = max(below.array[1] + 2 * end_below, above.array[1] + 2 * end_above)
            sizes[level] = self.landing(level, x, y)

        vias = []
        for level, via in zip(range(bottom_level, top_level), arrays):
            sized = self._sized(via, sizes.get(level), sizes.get(level + 1))
            if sized is None:
                return None
            vias.append(sized)
        return vias, sizes

    def _sized(self, via, pad_bottom, pad_top):
        width, height = via.array
        bottom = self._exact(pad_bottom, width, height) if pad_bottom else via.enclosure_bottom
        top = self._exact(pad_top, width, height) if pad_top else via.enclosure_top
        if bottom is None or top is None:
            return None
        return self._as_tech(ViaDef(via.cut, via.bottom, via.top, via.cut_size, via.cut_spacing, via.rows, via.columns,
                                    bottom, top, via.cuts))

    def fits_inside(self, box, outer):
        """Whether box lies inside outer."""
        return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def boxes_array(boxes):
    return np.asarray(list(boxes), np.int64).reshape(-1, 4)
