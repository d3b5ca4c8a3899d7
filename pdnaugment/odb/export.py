"""Write the snapshot of a database: openroad -python export.py INPUT.odb FOLDER [--protect NET ...] [--halo-um UM]."""

import argparse
import json
from array import array
import re
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402

# sheet and via resistance of the kit, as sign-off's grid solver takes them
SHEET_OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
TOP_LEVEL = 7

SIGNAL_WIRE, SUPPLY_WIRE, SUPPLY_VIA, PIN, OBSTRUCTION, MACRO_PIN = range(6)

# placement transforms of odb, as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0),
}


class Refused(Exception):
    pass


def box_of(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def property_text(layer, name):
    found = odb.dbStringProperty_find(layer, name)
    return found.getValue() if found else ""


def microns(text, dbu):
    return int(round(float(text) * dbu))


# layers

def spacing_table(layer, top_width):
    if not layer.hasV55SpacingRules():
        return {"widths": [0], "spacings": [layer.getSpacing()]}
    widths, spacings = [], []
    for width in range(0, top_width + 1):
        spacing = layer.findV55Spacing(width, 0)
        if not spacings or spacing != spacings[-1]:
            widths.append(width)
            spacings.append(spacing)
    return {"widths": widths, "spacings": spacings}


def width_table(layer, dbu):
    text = property_text(layer, "LEF58_WIDTHTABLE")
    found = re.search(r"WIDTHTABLE\s+([\d.\s]+?)\s*(WRONGDIRECTION|ORTHOGONAL)?\s*;", text)
    if not found or found.group(2):
        return []
    return sorted({microns(value, dbu) for value in found.group(1).split()})


def end_of_line(layer):
    for rule in layer.getTechLayerSpacingEolRules():
        entry = {"spacing": rule.getEolSpace(), "width": rule.getEolWidth(), "within": rule.getEolWithin(),
                 "end_to_end": rule.getEndToEndSpace() if rule.isEndToEndValid() else None,
                 "parallel_edge": [rule.getParSpace(), rule.getParWithin()] if rule.isParallelEdgeValid() else None}
        return entry
    return None


def keep_out(layer):
    for rule in layer.getTechLayerEolKeepOutRules():
        return {"width": rule.getEolWidth(), "backward": rule.getBackwardExt(), "side": rule.getSideExt(),
                "forward": rule.getForwardExt(), "corner_only": bool(rule.isCornerOnly())}
    return None


def corner_spacing(layer, dbu):
    text = property_text(layer, "LEF58_CORNERSPACING")
    found = re.search(r"SPACING\s+([\d.]+)", text)
    within = re.search(r"CORNERONLY\s+([\d.]+)", text)
    if not found:
        return None
    return {"spacing": microns(found.group(1), dbu), "within": microns(within.group(1), dbu) if within else None}


def track_grids(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return []
    if layer.getDirection() == "HORIZONTAL":
        patterns = [grid.getGridPatternY(index) for index in range(grid.getNumGridPatternsY())]
    else:
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
    return [{"origin": origin, "step": step, "count": count} for origin, count, step in patterns]


def routing_layers(tech, block, dbu):
    layers = []
    for level in range(1, TOP_LEVEL + 1):
        layer = next((each for each in tech.getLayers() if each.getRoutingLevel() == level), None)
        if layer is None:
            raise Refused(f"the technology has no routing level {level}")
        name = layer.getName()
        if name not in SHEET_OHMS:
            raise Refused(f"routing level {level} is {name}, not a layer of the ASAP7 kit")
        widths = width_table(layer, dbu)
        grids = track_grids(block, layer)
        layers.append({
            "name": name, "level": level, "direction": "H" if layer.getDirection() == "HORIZONTAL" else "V",
            "pitch": layer.getPitch(), "width": layer.getWidth(), "offset": layer.getOffset(),
            "min_spacing": layer.getSpacing(),
            "spacing_table": spacing_table(layer, max(widths + [layer.getWidth() * 40])),
            "width_table": widths, "eol": end_of_line(layer), "eol_keepout": keep_out(layer),
            "corner_spacing": corner_spacing(layer, dbu),
            "min_area": int(round(layer.getArea() * dbu * dbu)) if layer.hasArea() else 0,
            "ohms_per_square": SHEET_OHMS[name],
            "tracks": grids[0] if grids else None, "track_grids": grids,
        })
    return layers


# cut layers

def cut_classes(layer):
    return [{"name": rule.getName(), "width": rule.getWidth(),
             "length": rule.getLength() if rule.isLengthValid() else rule.getWidth(),
             "cuts": rule.getNumCuts() if rule.isCutsValid() else 1} for rule in layer.getTechLayerCutClassRules()]


def fixed_via_overhangs(tech, cut):
    """[end, side] of the metal below and above over the cut, from the technology's single-cut vias."""
    for via in tech.getVias():
        boxes = list(via.getBoxes())
        cuts = [box for box in boxes if box.getTechLayer().getName() == cut.getName()]
        if len(cuts) != 1:
            continue
        below = [box for box in boxes if box.getTechLayer() == cut.getLowerLayer()]
        above = [box for box in boxes if box.getTechLayer() == cut.getUpperLayer()]
        if not below or not above:
            continue
        pairs = []
        for metal in (below[0], above[0]):
            x = min(cuts[0].xMin() - metal.xMin(), metal.xMax() - cuts[0].xMax())
            y = min(cuts[0].yMin() - metal.yMin(), metal.yMax() - cuts[0].yMax())
            pairs.append([max(x, y), min(x, y)])
        return pairs
    return [[0, 0], [0, 0]]


def cut_layers(tech):
    cuts = []
    for layer in tech.getLayers():
        if layer.getType() != "CUT" or layer.getName() not in CUT_OHMS:
            continue
        below, above = layer.getLowerLayer(), layer.getUpperLayer()
        classes = cut_classes(layer)
        default = classes[0] if classes else None
        spacing = layer.getSpacing()
        for rule in layer.getTechLayerCutSpacingTableDefRules():
            if rule.isDefaultValid():
                spacing = max(spacing, rule.getDefault())
        for rule in layer.getTechLayerCutSpacingRules():
            spacing = max(spacing, rule.getCutSpacing())
        enclosure = {"below": [], "above": []}
        eol = []
        for rule in layer.getTechLayerCutEnclosureRules():
            if default and rule.getCutClass() and rule.getCutClass().getName() != default["name"]:
                continue
            sides = ["below", "above"]
            if rule.isAbove() and not rule.isBelow():
                sides = ["above"]
            elif rule.isBelow() and not rule.isAbove():
                sides = ["below"]
            first, second = rule.getFirstOverhang(), rule.getSecondOverhang()
            if rule.getType() == 1:
                eol.append({"sides": sides, "width": rule.getEolWidth(), "end": first, "side": second})
                continue
            for side in sides:
                if rule.getType() == 2:
                    enclosure[side].append([first, second])
                else:
                    enclosure[side].append([max(first, second), min(first, second)])
        fallback = fixed_via_overhangs(tech, layer)
        cuts.append({
            "name": layer.getName(), "level": below.getRoutingLevel(), "below": below.getName(), "above": above.getName(),
            "ohms_per_cut": CUT_OHMS[layer.getName()],
            "width": default["width"] if default else layer.getWidth(),
            "length": default["length"] if default else layer.getWidth(),
            "spacing": spacing,
            "enclosure_below": enclosure["below"] or [fallback[0]],
            "enclosure_above": enclosure["above"] or [fallback[1]],
            "eol_enclosure": eol, "classes": classes,
        })
    return cuts


def generate_rules(tech, dbu):
    """The technology's VIARULE GENERATE rules, read back from its LEF (odb gives their widths to C++ only)."""
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "tech.lef"
        odb.write_tech_lef(tech, str(path))
        text = path.read_text()
    rules = []
    for found in re.finditer(r"^\s*VIARULE\s+(\S+)\s+GENERATE(\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1", text, re.M | re.S):
        entry = {"name": found.group(1), "default": bool(found.group(2)), "layers": []}
        for part in re.split(r"^\s*LAYER\s+", found.group(3), flags=re.M)[1:]:
            name, _, body = part.partition(";")
            item = {"layer": name.strip()}
            for key, values in re.findall(r"(ENCLOSURE|WIDTH|RECT|SPACING)\s+([^;]*);", body):
                numbers = [microns(value, dbu) for value in re.findall(r"-?[\d.]+", values)]
                item[{"WIDTH": "width", "ENCLOSURE": "enclosure", "RECT": "rect", "SPACING": "spacing"}[key]] = numbers
            entry["layers"].append(item)
        rules.append(entry)
    return rules


# via definitions

class Vias:
    """Via definitions by name, with their boxes relative to the origin split by routing level and cut level."""

    def __init__(self, tech, levels, cut_levels, classes):
        self.tech = tech
        self.levels = levels
        self.cut_levels = cut_levels
        self.classes = classes
        self.entries = []
        self.index = {}
        self.parts = {}
        for via in tech.getVias():
            self.add(via, True)

    def cuts_of(self, cut_name, box):
        width, height = box[2] - box[0], box[3] - box[1]
        for entry in self.classes.get(cut_name, []):
            if {width, height} == {entry["width"], entry["length"]}:
                return entry["cuts"]
        return 1

    def add(self, via, tech_via):
        name = via.getName()
        if name in self.index:
            return self.index[name]
        metal, cuts = [], []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is None:
                continue
            if layer.getName() in self.levels:
                metal.append((self.levels[layer.getName()], box_of(box)))
            elif layer.getName() in self.cut_levels:
                cuts.append((self.cut_levels[layer.getName()], layer.getName(), box_of(box)))
        if not cuts or len(metal) < 2:
            self.index[name] = -1
            return -1
        metal.sort()
        cut_level = cuts[0][0]
        bottom = next((box for level, box in metal if level == cut_level), metal[0][1])
        top = next((box for level, box in metal if level == cut_level + 1), metal[-1][1])
        entry = {"name": name, "cut": cuts[0][1], "bottom": [self.name_of(cut_level), bottom],
                 "top": [self.name_of(cut_level + 1), top], "cuts": [box for _, _, box in cuts],
                 "cut_count": sum(self.cuts_of(cut_name, box) for _, cut_name, box in cuts), "tech": tech_via}
        if not tech_via:
            rule = via.getViaGenerateRule()
            entry["generate_rule"] = rule.getName() if rule else None
            if via.hasParams():
                params = via.getViaParams()
                entry["params"] = {
                    "cut_size": [params.getXCutSize(), params.getYCutSize()],
                    "cut_spacing": [params.getXCutSpacing(), params.getYCutSpacing()],
                    "rows": params.getNumCutRows(), "columns": params.getNumCutCols(),
                    "enclosure_bottom": [params.getXBottomEnclosure(), params.getYBottomEnclosure()],
                    "enclosure_top": [params.getXTopEnclosure(), params.getYTopEnclosure()],
                }
        self.index[name] = len(self.entries)
        self.entries.append(entry)
        self.parts[name] = (
            np.array([[level, *box] for level, box in metal if level <= TOP_LEVEL], np.int64).reshape(-1, 5),
            np.array([[level, *box] for level, _, box in cuts], np.int64).reshape(-1, 5),
            cut_level, entry["cut_count"])
        return self.index[name]

    def name_of(self, level):
        return next(name for name, each in self.levels.items() if each == level)


class Placed:
    """Placed vias, kept as (definition, net, x, y, kind) and expanded into boxes one definition at a time."""

    def __init__(self, vias):
        self.vias = vias
        self.names = []
        self.rows = array("q")
        self.number = {}

    def add(self, via, tech_via, net, x, y, kind):
        name = via.getName()
        if name not in self.number:
            if self.vias.add(via, tech_via) < 0:
                self.number[name] = -1
            else:
                self.number[name] = len(self.names)
                self.names.append(name)
        if self.number[name] >= 0:
            self.rows.extend((self.number[name], net, x, y, kind))

    def arrays(self):
        """(metal rows [N, 7], cut rows [C, 6], supply vias [M, 6]) of every placed via."""
        placed = np.frombuffer(self.rows, np.int64).reshape(-1, 5)
        metal, cuts, supply = [np.zeros((0, 7), np.int64)], [np.zeros((0, 6), np.int64)], [np.zeros((0, 6), np.int64)]
        for number, name in enumerate(self.names):
            mine = placed[placed[:, 0] == number]
            if not len(mine):
                continue
            boxes, cut_boxes, cut_level, count = self.vias.parts[name]
            offset = np.stack([np.zeros(len(mine), np.int64), mine[:, 2], mine[:, 3], mine[:, 2], mine[:, 3]], 1)
            moved = (offset[:, None, :] + boxes[None, :, :]).reshape(-1, 5)
            repeat = len(boxes)
            metal.append(np.column_stack([np.repeat(mine[:, 1], repeat), moved, np.repeat(mine[:, 4], repeat)]))
            moved = (offset[:, None, :] + cut_boxes[None, :, :]).reshape(-1, 5)
            cuts.append(np.column_stack([np.repeat(mine[:, 1], len(cut_boxes)), moved]))
            supplies = mine[mine[:, 4] == SUPPLY_VIA]
            if len(supplies):
                centre_x = (cut_boxes[:, 1].min() + cut_boxes[:, 3].max()) // 2
                centre_y = (cut_boxes[:, 2].min() + cut_boxes[:, 4].max()) // 2
                supply.append(np.column_stack([supplies[:, 1], np.full(len(supplies), cut_level), supplies[:, 2] + centre_x,
                                               supplies[:, 3] + centre_y, np.full(len(supplies), count),
                                               np.full(len(supplies), self.vias.index[name])]))
        return np.concatenate(metal), np.concatenate(cuts), np.concatenate(supply)


# clock nets

def clock_nets(block):
    """Nets of type CLOCK, nets on clock pins, and the buffer and inverter chains that drive them."""
    found = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet() is not None:
                found.add(iterm.getNet().getName())
    pending = list(found)
    while pending:
        net = block.findNet(pending.pop())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inputs = [each for each in iterm.getInst().getITerms() if each.isInputSignal()]
            outputs = [each for each in iterm.getInst().getITerms() if each.isOutputSignal()]
            if len(inputs) == 1 and len(outputs) == 1 and inputs[0].getNet() is not None:
                name = inputs[0].getNet().getName()
                if name not in found:
                    found.add(name)
                    pending.append(name)
    return found


def clock_sinks(block, clocks):
    """{clock net: [[instance, [its output nets]], ...]}: the cells whose clock pins each clock net reaches, directly
    or through the cells of the tree, whose outputs drive clock nets themselves."""
    direct, through = {}, {}
    for name in clocks:
        net = block.findNet(name)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            outputs = [each.getNet().getName() for each in inst.getITerms()
                       if each.isOutputSignal() and each.getNet() is not None]
            if outputs and all(output in clocks for output in outputs):
                # a clock gate's own checks sit on the tree's cells
                through.setdefault(name, set()).update(outputs)
                direct.setdefault(name, {})[inst.getName()] = []
            elif iterm.getMTerm().getSigType() == "CLOCK":
                direct.setdefault(name, {})[inst.getName()] = outputs
    found = {}

    def reach(name, visiting=()):
        if name in found:
            return found[name]
        sinks = dict(direct.get(name, {}))
        for output in through.get(name, ()):
            if output != name and output not in visiting:
                sinks.update(reach(output, (*visiting, name)))
        found[name] = sinks
        return sinks

    return {name: [[inst, outputs] for inst, outputs in sorted(reach(name).items())] for name in sorted(clocks)}


# shapes

RAW_RECT = 14


def wire_patches(wire, levels):
    """(level, box) of the RECT patches of a routed wire, which the path iterator leaves out.

    The decoder gives each patch's layer and the point that it hangs on, but hands its offsets to C++ only,
    so they are read from the wire's raw operands, which come in the same order.
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point, anchors = None, []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            anchors.append((levels.get(decoder.getLayer().getName(), 0), point))
        opcode = decoder.next()
    if not anchors:
        return []
    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RAW_RECT]
    if len(offsets) != len(anchors):
        raise Refused(f"the patches of net {wire.getNet().getName()} cannot be read")
    return [(level, [x + dx0, y + dy0, x + dx1, y + dy1]) for (level, (x, y)), (dx0, dy0, dx1, dy1) in zip(anchors, offsets)]


def transform_boxes(boxes, orient, offsets):
    """boxes [n, 4] of a master under one orientation, placed at each offset [m, 2]: [m, n, 4]."""
    a, b, c, d = ORIENTATIONS[orient]
    x = np.stack([a * boxes[:, 0] + b * boxes[:, 1], a * boxes[:, 2] + b * boxes[:, 3]], 1)
    y = np.stack([c * boxes[:, 0] + d * boxes[:, 1], c * boxes[:, 2] + d * boxes[:, 3]], 1)
    placed = np.stack([x.min(1), y.min(1), x.max(1), y.max(1)], 1)
    return placed[None, :, :] + np.concatenate([offsets, offsets], 1)[:, None, :]


def master_shapes(master, levels):
    """Rows (term index or -1 for an obstruction, level, x0, y0, x1, y1) of a master, and its terms."""
    terms = list(master.getMTerms())
    rows = []
    for index, term in enumerate(terms):
        for pin in term.getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in levels and levels[layer.getName()] <= TOP_LEVEL:
                    rows.append([index, levels[layer.getName()], *box_of(box)])
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in levels and levels[layer.getName()] <= TOP_LEVEL:
            rows.append([-1, levels[layer.getName()], *box_of(box)])
    return np.array(rows, np.int64).reshape(-1, 6), terms


def export(path, folder, protect=(), halo_um=2.0):
    started = time.monotonic()
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise Refused(f"{path} holds no block")
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    layers = routing_layers(tech, block, dbu)
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    cuts = cut_layers(tech)
    cut_levels = {cut["name"]: cut["level"] for cut in cuts}
    vias = Vias(tech, levels, cut_levels, {cut["name"]: cut["classes"] for cut in cuts})

    # nets
    nets = list(block.getNets())
    net_id = {net.getName(): index for index, net in enumerate(nets)}
    missing = sorted(set(protect) - set(net_id))
    if missing:
        raise Refused(f"the protected net {missing[0]} is not in the design")
    clocks = clock_nets(block)
    supply = {net.getName() for net in nets if net.getSigType() in ("POWER", "GROUND")}
    if not supply:
        raise Refused("the design has no power or ground net")
    sinks = clock_sinks(block, clocks)
    entries = []
    for index, net in enumerate(nets):
        name = net.getName()
        kind = net.getSigType()
        kind = kind if kind in ("POWER", "GROUND") else "CLOCK" if name in clocks else "SIGNAL"
        dont_touch = bool(net.isDoNotTouch())
        entry = {"id": index, "name": name, "type": kind, "dont_touch": dont_touch,
                 "protected": kind == "CLOCK" or dont_touch or name in protect}
        if kind == "CLOCK":
            entry["sinks"] = sinks.get(name, [])
        entries.append(entry)

    shapes, cut_shapes = [], []

    # routed wiring, streamed into flat integer buffers
    path_iterator = odb.dbWirePathItr()
    wire_path, path_shape = odb.dbWirePath(), odb.dbWirePathShape()
    rows, placed = array("q"), Placed(vias)
    for index, net in enumerate(nets):
        wire = net.getWire()
        if wire is None:
            continue
        kind_wire, kind_via = (SUPPLY_WIRE, SUPPLY_VIA) if net.getName() in supply else (SIGNAL_WIRE, SIGNAL_WIRE)
        path_iterator.begin(wire)
        while path_iterator.getNextPath(wire_path):
            while path_iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getVia() or shape.getTechVia()
                    placed.add(via, shape.getVia() is None, index, *shape.getViaXY(), kind_via)
                else:
                    level = levels.get(shape.getTechLayer().getName(), 0)
                    if 1 <= level <= TOP_LEVEL:
                        rows.extend((index, level, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), kind_wire))
        for level, box in wire_patches(wire, levels):
            if 1 <= level <= TOP_LEVEL:
                rows.extend((index, level, *box, kind_wire))

    # special wiring
    for index, net in enumerate(nets):
        is_supply = net.getName() in supply
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    placed.add(via, sbox.getBlockVia() is None, index, *sbox.getViaXY(),
                               SUPPLY_VIA if is_supply else SIGNAL_WIRE)
                else:
                    level = levels.get(sbox.getTechLayer().getName(), 0)
                    if 1 <= level <= TOP_LEVEL:
                        rows.extend((index, level, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(),
                                     SUPPLY_WIRE if is_supply else SIGNAL_WIRE))
    shapes.append(np.frombuffer(rows, np.int64).reshape(-1, 7))
    via_metal, via_cuts, supply_vias = placed.arrays()
    shapes.append(via_metal)
    cut_shapes.append(via_cuts)

    # block pins
    pins, pin_rows = [], []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        index = net_id[net.getName()] if net is not None else -1
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in levels:
                    continue
                level = levels[layer.getName()]
                if level <= TOP_LEVEL:
                    pin_rows.append([index, level, *box_of(box), PIN])
                if net is not None and net.getName() in supply:
                    pins.append({"net": net.getName(), "layer": layer.getName(), "box": box_of(box)})
    shapes.append(np.array(pin_rows, np.int64).reshape(-1, 7))
    feed = {}
    for name in sorted(supply):
        mine = [pin for pin in pins if pin["net"] == name]
        if mine:
            top = max(levels[pin["layer"]] for pin in mine)
            layer = next(pin["layer"] for pin in mine if levels[pin["layer"]] == top)
            feed[name] = {"layer": layer, "boxes": [pin["box"] for pin in mine if pin["layer"] == layer]}

    # instances
    insts = list(block.getInsts())
    inst_name = [inst.getName() for inst in insts]
    inst_master = [inst.getMaster().getName() for inst in insts]
    inst_box = np.array([box_of(inst.getBBox()) for inst in insts], np.int64).reshape(-1, 4)
    inst_macro = np.array([inst.getMaster().isBlock() for inst in insts], bool)
    masters, groups = {}, {}
    for position, inst in enumerate(insts):
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = master_shapes(master, levels)
        transform = inst.getTransform()
        groups.setdefault((master.getName(), transform.getOrient()), []).append(position)
    for (master_name, orient), members in groups.items():
        rows, terms = masters[master_name]
        if len(rows) == 0:
            continue
        offsets = np.array([list(insts[position].getTransform().getOffset()) for position in members], np.int64)
        placed = transform_boxes(rows[:, 2:6], orient, offsets)
        term_index = {term.getName(): index for index, term in enumerate(terms)}
        term_net = np.full((len(members), len(terms) + 1), -1, np.int64)
        for row, position in enumerate(members):
            for iterm in insts[position].getITerms():
                net = iterm.getNet()
                if net is not None:
                    term_net[row, term_index[iterm.getMTerm().getName()]] = net_id[net.getName()]
        net_of = term_net[:, rows[:, 0]]
        macro = bool(insts[members[0]].getMaster().isBlock())
        kind = np.where(rows[:, 0] < 0, OBSTRUCTION, MACRO_PIN if macro else PIN)
        count = len(members) * len(rows)
        shapes.append(np.column_stack([
            net_of.reshape(count), np.broadcast_to(rows[:, 1], (len(members), len(rows))).reshape(count),
            placed.reshape(count, 4), np.broadcast_to(kind, (len(members), len(rows))).reshape(count)]))

    # block obstructions, on metal and on cut layers
    obstruction_rows, obstruction_cuts = [], []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is None:
            continue
        if layer.getName() in levels and levels[layer.getName()] <= TOP_LEVEL:
            obstruction_rows.append([-1, levels[layer.getName()], *box_of(box), OBSTRUCTION])
        elif layer.getName() in cut_levels:
            obstruction_cuts.append([-1, cut_levels[layer.getName()], *box_of(box)])
    shapes.append(np.array(obstruction_rows, np.int64).reshape(-1, 7))
    cut_shapes.append(np.array(obstruction_cuts, np.int64).reshape(-1, 6))

    # macros
    macros = []
    halo_default = int(round(halo_um * dbu))
    for position in np.flatnonzero(inst_macro):
        inst = insts[position]
        rows, _ = masters[inst.getMaster().getName()]
        halo = inst.getHalo()
        margins = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo is not None else [halo_default] * 4
        x0, y0, x1, y1 = inst_box[position].tolist()
        pin_layers = sorted({int(level) for level in rows[rows[:, 0] >= 0, 1]})
        obstruction_layers = sorted({int(level) for level in rows[rows[:, 0] < 0, 1]})
        macros.append({"name": inst.getName(), "master": inst.getMaster().getName(), "box": [x0, y0, x1, y1],
                       "halo": [x0 - margins[0], y0 - margins[1], x1 + margins[2], y1 + margins[3]],
                       "pin_layers": [layers[level - 1]["name"] for level in pin_layers],
                       "obstruction_layers": [layers[level - 1]["name"] for level in obstruction_layers]})

    shapes = np.concatenate(shapes).astype(np.int64)
    keep = (shapes[:, 1] >= 1) & (shapes[:, 1] <= TOP_LEVEL)
    shapes = shapes[keep]
    order = np.lexsort((shapes[:, 6], shapes[:, 3], shapes[:, 2], shapes[:, 1]))
    shapes = shapes[order]
    cut_shapes = np.concatenate(cut_shapes).astype(np.int64)

    die, core = block.getDieArea(), block.getCoreArea()
    info = {
        "format": 1, "design": block.getName(), "dbu": dbu, "die": box_of(die), "core": box_of(core),
        "tech": tech.getName(), "libs": [lib.getName() for lib in database.getLibs()],
        "layers": layers, "cuts": cuts, "via_rules": generate_rules(tech, dbu), "vias": vias.entries,
        "nets": entries, "macros": macros, "pins": pins, "feed": feed,
        "counts": {"shapes": int(len(shapes)), "cut_shapes": int(len(cut_shapes)), "supply_vias": int(len(supply_vias)),
                   "instances": len(insts), "nets": len(nets)},
        "seconds": round(time.monotonic() - started, 2),
    }
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    np.savez(folder / "snapshot.npz", shapes=shapes, cut_shapes=cut_shapes, supply_vias=supply_vias,
             inst_name=np.array(inst_name, dtype=str), inst_box=inst_box, inst_macro=inst_macro,
             inst_master=np.array(inst_master, dtype=str))
    with open(folder / "snapshot.json", "w") as stream:
        json.dump(info, stream, indent=1)
    return info


def main(argv):
    parser = argparse.ArgumentParser(prog="export.py")
    parser.add_argument("odb")
    parser.add_argument("folder")
    parser.add_argument("--protect", action="append", default=[])
    parser.add_argument("--halo-um", type=float, default=2.0)
    arguments = parser.parse_args(argv)
    if not Path(arguments.odb).is_file():
        print(f"pdnaugment: error: no database {arguments.odb}", file=sys.stderr)
        return 2
    try:
        info = export(arguments.odb, arguments.folder, arguments.protect, arguments.halo_um)
    except Refused as error:
        print(f"pdnaugment: error: {error}", file=sys.stderr)
        return 2
    print(f"snapshot of {info['design']}: {info['counts']} in {info['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
