"""Route or check signal nets in a scratch session read from a window DEF, or plan the sessions from the round's
database: openroad -python reroute.py SETTINGS.json. The settings name the DEF, its LEF files and the result file;
the session never writes a database."""

import json
import re
import sys
import time
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

from pdnaugment.odb.apply import decode_wiring, encode_wiring  # noqa: E402

MARKER = re.compile(r"violation type:\s*(.*?)\s*\n\s*srcs:(.*?)\n(?:.*\n)*?\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                    r" - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
NAMED_PIN = re.compile(r"[Pp]in (\S+/\S+)")
# instance pins of the cells taken out of the session, with their nets
GONE = {}


# geometry of routed wiring

class Geometry:
    """Shapes of change-list wiring: metal rows (level, x0, y0, x1, y1) and cut rows, in database units."""

    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.vias = {}

    def via_boxes(self, name, tech_via):
        key = (name, tech_via)
        if key not in self.vias:
            via = self.tech.findVia(name) if tech_via else self.block.findVia(name)
            metal, cuts = [], []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                row = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if layer.getType() == "CUT":
                    cuts.append((layer.getLowerLayer().getRoutingLevel(), *row))
                else:
                    metal.append((layer.getRoutingLevel(), *row))
            self.vias[key] = (via, via.getBottomLayer(), via.getTopLayer(), metal, cuts)
        return self.vias[key]

    def width(self, layer, rule, along_preferred):
        if rule is not None:
            found = rule.getLayerRule(layer)
            if found is not None:
                return found.getWidth()
        if not along_preferred and layer.getWrongWayWidth():
            return layer.getWrongWayWidth()
        return layer.getWidth()

    def shapes(self, steps):
        """(segments, patches, vias, cuts): segments and patches as (layer, x0, y0, x1, y1), vias as
        (via, tech, x, y), cuts as rows of cut level and box; the extensions and patches as the router reads them."""
        segments, patches, vias, cuts = [], [], [], []
        point_of, layer_of = {}, {}
        layer, rule, last = None, None, None
        for index, step in enumerate(steps):
            kind = step[0]
            following = steps[index + 1] if index + 1 < len(steps) else None
            if kind in ("path", "junction", "short", "vwire"):
                if kind == "path":
                    layer, last = self.tech.findLayer(step[1]), None
                elif kind == "junction":
                    layer, last = layer_of[step[1]], point_of[step[1]]
                else:
                    layer, last = self.tech.findLayer(step[2]), point_of[step[1]]
                rule = None
                if following and following[0] == "rule":
                    rule = self.block.findNonDefaultRule(following[1]) or self.tech.findNonDefaultRule(following[1])
            elif kind in ("point", "point_ext"):
                x, y = step[1], step[2]
                extension = step[3] if kind == "point_ext" else None
                if last is not None and (last[0], last[1]) != (x, y):
                    horizontal = last[1] == y
                    preferred = (layer.getDirection() == "HORIZONTAL") == horizontal
                    width = self.width(layer, rule, preferred)
                    default = layer.getWidth() // 2
                    begin = default if last[2] is None else last[2]
                    end = default if extension is None else extension
                    if horizontal:
                        (x0, e0), (x1, e1) = sorted([(last[0], begin), (x, end)])
                        segments.append((layer, x0 - e0, y - width // 2, x1 + e1, y + width - width // 2))
                    else:
                        (y0, e0), (y1, e1) = sorted([(last[1], begin), (y, end)])
                        segments.append((layer, x - width // 2, y0 - e0, x + width - width // 2, y1 + e1))
                last = (x, y, extension)
                point_of[index], layer_of[index] = last, layer
            elif kind in ("via", "tech_via"):
                via, bottom, top, metal, cut_rows = self.via_boxes(step[1], kind == "tech_via")
                x, y = last[0], last[1]
                vias.append((via, kind == "tech_via", x, y))
                cuts.extend((level, x0 + x, y0 + y, x1 + x, y1 + y) for level, x0, y0, x1, y1 in cut_rows)
                patches.extend((self.tech.findRoutingLayer(level), x0 + x, y0 + y, x1 + x, y1 + y)
                               for level, x0, y0, x1, y1 in metal)
                layer = top if layer == bottom else bottom
                last = (x, y, None)
                point_of[index], layer_of[index] = last, layer
            elif kind == "rect":
                x, y = last[0], last[1]
                patches.append((layer, x + step[1], y + step[2], x + step[3], y + step[4]))
        return segments, patches, vias, cuts

    def rows(self, steps):
        """(metal rows, cut rows) of a wiring."""
        segments, patches, _, cuts = self.shapes(steps)
        metal = [(layer.getRoutingLevel(), *box) for layer, *box in segments + patches]
        return metal, cuts


# holding nets

def hold(block, net, geometry, steps):
    """Make a net special, with its wiring as special wires, so that the router keeps it as it stands."""
    segments, patches, vias, _ = geometry.shapes(steps)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    if not segments and not patches and not vias:
        return
    swire = odb.dbSWire_create(net, "ROUTED")
    # The router reads a special box of shape NONE with half a width more at each end, so these are STRIPE,
    # and it needs one even side to find the centre line.
    for layer, x0, y0, x1, y1 in segments + patches:
        if (x1 - x0) % 2 and (y1 - y0) % 2:
            x1 += 1
        odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "STRIPE")
    for via, _, x, y in vias:
        odb.dbSBox_create(swire, via, x, y, "STRIPE")


def release(net):
    """Drop a net's wiring from the session and keep it out of the router's work."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setSpecial()


def remove_shapes(block, records):
    """Take the straps and vias of dropped candidates out of their nets' special wiring."""
    wanted = {}
    for record in records:
        if record["type"] == "strap":
            wanted[(record["net"], "strap", record["layer"], *record["box"])] = record
        elif record["type"] == "via":
            wanted[(record["net"], "via", record["via"], *record["at"])] = record
    removed = 0
    for net_name in {key[0] for key in wanted}:
        net = block.findNet(net_name)
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    key = (net_name, "via", via.getName(), *box.getViaXY())
                else:
                    key = (net_name, "strap", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if key in wanted:
                    odb.dbSBox_destroy(box)
                    removed += 1
    return removed


def guard_obstructions(block, guarded_rows, region, clear):
    """Routing obstructions over the tracks beside each guarded wire inside region, on M2 and above, with the
    boxes of clear cut out of them; returns the obstructions made."""
    tech = block.getDb().getTech()
    made = []
    for level, x0, y0, x1, y1 in guarded_rows:
        if level < 2 or not overlaps((x0, y0, x1, y1), region):
            continue
        layer = tech.findRoutingLayer(level)
        grow = layer.getPitch() + layer.getSpacing()
        if layer.getDirection() == "HORIZONTAL":
            box = (x0, y0 - grow, x1, y1 + grow)
        else:
            box = (x0 - grow, y0, x1 + grow, y1)
        for piece in subtract(box, [hole for hole in clear.get(level, []) if overlaps(hole, box)]):
            made.append(odb.dbObstruction_create(block, layer, *piece))
    return made


def subtract(box, holes):
    """The parts of box that none of holes covers, as boxes."""
    pieces = [box]
    for hole in holes:
        left = []
        for x0, y0, x1, y1 in pieces:
            if not overlaps((x0, y0, x1, y1), hole):
                left.append((x0, y0, x1, y1))
                continue
            if y0 < hole[1]:
                left.append((x0, y0, x1, hole[1]))
            if hole[3] < y1:
                left.append((x0, hole[3], x1, y1))
            middle = (max(y0, hole[1]), min(y1, hole[3]))
            if x0 < hole[0]:
                left.append((x0, middle[0], hole[0], middle[1]))
            if hole[2] < x1:
                left.append((hole[2], middle[0], x1, middle[1]))
        pieces = left
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def pin_clearings(block, nets):
    """{level: boxes} around the pins of the routed nets where no guard obstruction may stand: each pin's box
    grown by two tracks and a spacing on every layer from M2 to M4."""
    tech = block.getDb().getTech()
    found = {}
    for net in nets:
        for iterm in net.getITerms():
            box = iterm.getBBox()
            for level in (2, 3, 4):
                layer = tech.findRoutingLayer(level)
                reach = 2 * layer.getPitch() + layer.getSpacing()
                found.setdefault(level, []).append(grown((box.xMin(), box.yMin(), box.xMax(), box.yMax()), reach))
    return found


def net_of_pin(block, word):
    """The net of an instance pin named as INSTANCE/PIN, where the instance's own name may hold slashes."""
    word = word.replace("\\", "").rstrip(".,;:)")
    if word in GONE:
        return GONE[word]
    for cut in [index for index, char in enumerate(word) if char == "/"][::-1]:
        inst = block.findInst(word[:cut])
        iterm = inst.findITerm(word[cut + 1:]) if inst is not None else None
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet().getName()
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pins_box(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        return None
    boxes = np.array(boxes)
    return (int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max()))


def union(boxes):
    boxes = [box for box in boxes if box is not None]
    if not boxes:
        return None
    boxes = np.array(boxes)
    return (int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max()))


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# checker

def markers(design, block, window, folder, name):
    """The router checker's markers inside window (dbu): list of (rule, nets, layer, box in dbu)."""
    report = Path(folder) / f"{name}.rpt"
    report.unlink(missing_ok=True)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, window))}}} -output_file {report} "
                         f"-marker_name {name}")
    if not report.is_file():
        raise RuntimeError(f"the checker wrote no {report}")
    dbu = block.getDbUnitsPerMicron()
    text = report.read_text()
    parsed = MARKER.findall(text)
    if len(parsed) != text.count("violation type:"):
        raise RuntimeError(f"{report} holds {text.count('violation type:')} markers, of which {len(parsed)} were read")
    found = []
    for rule, sources, x0, y0, x1, y1, layer in parsed:
        nets = sorted({word.split(":", 1)[1].replace("\\", "") for word in sources.split() if word.startswith("net:")})
        box = [int(round(float(value) * dbu)) for value in (x0, y0, x1, y1)]
        found.append((rule.strip(), nets, layer, box))
    return found


def set_tiles(block, tile_um):
    """A global-routing grid whose checker tiles (7 by 7 squares) measure tile_um."""
    grid = block.getGCellGrid() or odb.dbGCellGrid_create(block)
    die = block.getDieArea()
    step = max(1, min(int(tile_um * block.getDbUnitsPerMicron() / 7), die.dx() // 2, die.dy() // 2))
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)


def confirmed(design, block, windows, folder, touched):
    """Markers on touched nets inside the windows that show at three tile sizes (the checker reports false ones
    where a tile's edge parts a via from its wire)."""
    kept = None
    for number, tile in enumerate((17.0, 21.3, 13.1)):
        set_tiles(block, tile)
        found = []
        for index, window in enumerate(windows):
            found += [marker for marker in markers(design, block, window, folder, f"check{number}_{index}")
                      if set(marker[1]) & touched]
        if kept is None:
            kept = found
        else:
            kept = [marker for marker in kept
                    if any(other[0] == marker[0] and other[1] == marker[1] and overlaps(grown(other[3], 1), marker[3])
                           for other in found)]
        if not kept:
            break
    return kept


# beside

def beside(metal_of, others, reach):
    """{net: {other net: parallel length in dbu}} of each net's metal beside the other nets' metal on the same
    level within reach (dbu per level)."""
    result = {}
    for net, rows in metal_of.items():
        lengths = {}
        mine = np.array(rows, np.int64).reshape(-1, 5)
        for level in np.unique(mine[:, 0]).tolist():
            theirs, names = others.get(level, (np.zeros((0, 4), np.int64), []))
            if not len(theirs):
                continue
            distance = reach.get(level, 0)
            for box in mine[mine[:, 0] == level, 1:]:
                gap_x = np.maximum(theirs[:, 0] - box[2], box[0] - theirs[:, 2])
                gap_y = np.maximum(theirs[:, 1] - box[3], box[1] - theirs[:, 3])
                run_x = np.minimum(theirs[:, 2], box[2]) - np.maximum(theirs[:, 0], box[0])
                run_y = np.minimum(theirs[:, 3], box[3]) - np.maximum(theirs[:, 1], box[1])
                side = ((gap_y >= 0) & (gap_y <= distance) & (run_x > 0)) | ((gap_x >= 0) & (gap_x <= distance) & (run_y > 0))
                for row in np.flatnonzero(side).tolist():
                    other = names[row]
                    if other != net:
                        lengths[other] = lengths.get(other, 0) + int(max(run_x[row], run_y[row]))
        result[net] = lengths
    return result


# session

def via_record(via):
    """The change list's via_def record of a block via that has parameters, or None."""
    if not via.hasParams():
        return None
    params = via.getViaParams()
    return {"name": via.getName(), "cut": params.getCutLayer().getName(), "bottom": params.getBottomLayer().getName(),
            "top": params.getTopLayer().getName(), "cut_size": [params.getXCutSize(), params.getYCutSize()],
            "cut_spacing": [params.getXCutSpacing(), params.getYCutSpacing()], "rows": params.getNumCutRows(),
            "columns": params.getNumCutCols(),
            "enclosure_bottom": [params.getXBottomEnclosure(), params.getYBottomEnclosure()],
            "enclosure_top": [params.getXTopEnclosure(), params.getYTopEnclosure()]}


def inside(box, area):
    return area[0] <= box[0] and area[1] <= box[1] and box[2] <= area[2] and box[3] <= area[3]


def clipped(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def crop(block, area):
    """Shrink the session to area: every block pin, obstruction and supply shape that does not lie inside it
    goes, or is cut to it, so that the router has nothing to load outside. A cell that reaches area stays whole,
    since its pins at or across the edge must stand as the router's obstacles, and a macro on a routed net keeps
    that net's pin. The die becomes area grown to hold those cells, and routing obstructions cover the growth,
    so that nothing is routed outside area. Returns the counts of cells and shapes taken out and the
    obstructions made."""
    cells = 0
    die = list(area)
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        row = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if touches(row, area):
            die = [min(die[0], row[0]), min(die[1], row[1]), max(die[2], row[2]), max(die[3], row[3])]
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                GONE[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = iterm.getNet().getName()
        odb.dbInst_destroy(inst)
        cells += 1
    for bterm in block.getBTerms():
        for bpin in list(bterm.getBPins()):
            box = bpin.getBBox()
            if not inside((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area):
                odb.dbBPin_destroy(bpin)
    for obstruction in list(block.getObstructions()):
        box = obstruction.getBBox()
        row = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not overlaps(row, area):
            odb.dbObstruction_destroy(obstruction)
        elif not inside(row, area):
            layer = box.getTechLayer()
            odb.dbObstruction_destroy(obstruction)
            odb.dbObstruction_create(block, layer, *clipped(row, area))
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                row = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if inside(row, area):
                    continue
                shapes += 1
                if box.isVia() or not overlaps(row, area):
                    odb.dbSBox_destroy(box)
                    continue
                layer, kind = box.getTechLayer(), box.getWireShapeType()
                odb.dbSBox_destroy(box)
                x0, y0, x1, y1 = clipped(row, area)
                if (x1 - x0) % 2 and (y1 - y0) % 2:
                    x1 -= 1
                if x1 > x0 and y1 > y0:
                    odb.dbSBox_create(swire, layer, x0, y0, x1, y1, kind)
    # Cells across the die's edge corrupted the router checker's heap now and then, so the die holds them.
    block.setDieArea(odb.Rect(*die))
    tech = block.getDb().getTech()
    border = [odb.dbObstruction_create(block, layer, *piece) for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= 7
              for piece in subtract(tuple(die), [area])]
    return cells, shapes, border


def plan(settings, result):
    """Every signal net's pins box from the round's database, once the routed and checked nets are found there."""
    started = time.monotonic()
    database = odb.dbDatabase.create()
    odb.read_db(database, str(settings["odb"]))
    block = database.getChip().getBlock()
    names = list(settings.get("route", [])) + list(settings.get("check_nets", []))
    if missing := [name for name in names if block.findNet(name) is None]:
        raise RuntimeError(f"no net {', '.join(missing)} in {settings['odb']}")
    every = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            every[net.getName()] = pins_box(net)
    result.update(status="ok", every=every, dbu=block.getDbUnitsPerMicron(), seconds=round(time.monotonic() - started, 1))


def session(settings, result):
    started = time.monotonic()
    folder = Path(settings["folder"])
    tech = Tech()
    for lef in settings["lefs"]:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(settings["def"]))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    geometry = Geometry(block)
    known_vias = {via.getName() for via in block.getVias()}
    result["read_s"] = round(time.monotonic() - started, 1)

    # the session's starting state
    result["removed"] = remove_shapes(block, settings.get("remove", []))
    for name, steps in settings.get("wiring", {}).items():
        encode_wiring(block, block.findNet(name), steps)
    names = list(settings.get("route", []))
    routing = [block.findNet(name) for name in names]
    if missing := [name for name, net in zip(names, routing) if net is None]:
        raise RuntimeError(f"no net {', '.join(missing)} in {settings['def']}")
    checking = {name for name in settings.get("check_nets", [])} - set(names)
    for name in checking:
        if block.findNet(name) is None:
            raise RuntimeError(f"no net {name} in {settings['def']}")
    margin = int(settings.get("margin_um", 2.0) * dbu)

    # the windows that the router may use and the checker covers
    windows = [grown(box, margin) for box in [pins_box(net) for net in routing]
               + [pins_box(block.findNet(name)) for name in checking] + [tuple(box) for box in settings.get("windows", [])]
               if box is not None]
    result["windows"] = [list(window) for window in windows]
    if not windows:
        result.update(status="ok", nets={}, markers=[], seconds=round(time.monotonic() - started, 1))
        return

    # The nets whose wiring meets the area are held as special wiring; the driver chose them from its index.
    guarded = set(settings.get("guarded", []))
    near_nets = set(settings["near"])
    guarded_rows, others = [], {}
    held = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if name in names:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        wire = net.getWire()
        if wire is None or name not in near_nets:
            release(net)
            continue
        steps = decode_wiring(wire)
        metal, _ = geometry.rows(steps)
        for row in metal:
            others.setdefault(row[0], []).append((row[1:], name))
        if name in guarded:
            guarded_rows.extend(metal)
        if name in checking:
            continue
        hold(block, net, geometry, steps)
        held += 1
    result["held"] = held
    area = clipped(grown(union(windows), margin), (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    cells, shapes, border = crop(block, area)
    result["cropped"] = [cells, shapes]
    result["area"] = list(area)
    placement = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}

    guards = []
    if routing:
        clear = pin_clearings(block, routing)
        guards = [made for window in windows for made in guard_obstructions(block, guarded_rows, window, clear)]
        result["obstructions"] = len(guards)
        threads = int(settings.get("threads", 1))
        design.evalTclString(f"set_thread_count {threads}")
        design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
        design.evalTclString("set_global_routing_layer_adjustment M2-M7 0.25")
        route_started = time.monotonic()
        try:
            design.evalTclString(f"global_route -allow_congestion -guide_file {folder / 'route.guide'}")
            # A net that cannot be routed clean keeps the router searching for all its passes, and from the
            # fourth on it works on large windows around each marker. Three were enough for every net that could be.
            design.evalTclString(f"detailed_route -droute_end_iter {int(settings.get('passes', 3))} -verbose 1")
        except Exception as error:
            # The exception carries only the message's code; its text went to the session's log.
            sys.stdout.flush()
            log = Path(settings["log"]) if settings.get("log") else None
            lines = [line for line in (log.read_text(errors="replace").splitlines() if log and log.is_file() else [])
                     if line.startswith("[ERROR")]
            text = "\n".join(lines[-5:] + [str(error)])
            words = {word: net_of_pin(block, word) for line in lines for word in NAMED_PIN.findall(line)}
            # A pin of a cell outside the window DEF is named back to its net by the driver.
            result.update(status="error", error=text[-2000:], named=sorted({net for net in words.values() if net}),
                          pins=sorted(word for word, net in words.items() if net is None),
                          seconds=round(time.monotonic() - started, 1))
            return
        result["route_s"] = round(time.monotonic() - route_started, 1)

    # no cell may move
    for inst in block.getInsts():
        before = placement.get(inst.getName())
        if before is None or before[0] != inst.getLocation() or before[1] != inst.getOrient():
            raise RuntimeError(f"the router moved or added {inst.getName()}")
    if len(placement) != len(list(block.getInsts())):
        raise RuntimeError("the router removed a cell")

    # new wiring and its shapes
    nets, new_vias = {}, {}
    for net in routing:
        wire = net.getWire()
        if wire is None:
            nets[net.getName()] = {"routed": False}
            continue
        steps = decode_wiring(wire)
        metal, cuts = geometry.rows(steps)
        for step in steps:
            if step[0] == "via" and step[1] not in known_vias:
                new_vias[step[1]] = via_record(block.findVia(step[1]))
        nets[net.getName()] = {"routed": True, "wiring": steps, "metal": [list(row) for row in metal],
                               "cuts": [list(row) for row in cuts]}
    if new_vias:
        result["via_defs"] = list(new_vias.values())

    # beside
    reach = {layer.getRoutingLevel(): 2 * layer.getPitch() for layer in block.getDb().getTech().getLayers()
             if layer.getType() == "ROUTING"}
    table = {}
    for level, entries in others.items():
        table[level] = (np.array([box for box, _ in entries], np.int64).reshape(-1, 4), [name for _, name in entries])
    for name, entry in nets.items():
        for row in entry.get("metal", []):
            rows, owners = table.get(row[0], (np.zeros((0, 4), np.int64), []))
            table[row[0]] = (np.vstack([rows, np.array([row[1:]], np.int64)]), owners + [name])
    found = beside({name: entry["metal"] for name, entry in nets.items() if entry.get("metal")}, table, reach)
    for name, lengths in found.items():
        nets[name]["beside"] = lengths

    # The guard and border obstructions only steer the router, so they go before the checker, which judges
    # real metal.
    for obstruction in guards + border:
        odb.dbObstruction_destroy(obstruction)

    # the router's checker over the windows, on the routed nets and those to check
    touched = set(names) | checking
    check_started = time.monotonic()
    result["markers"] = [list(marker) for marker in confirmed(design, block, [union(windows)], folder, touched)]
    result["check_s"] = round(time.monotonic() - check_started, 1)
    result.update(status="ok", nets=nets, dbu=dbu, seconds=round(time.monotonic() - started, 1))


def main(argv):
    if len(argv) != 1:
        print("usage: reroute.py SETTINGS.json", file=sys.stderr)
        return 2
    settings = json.loads(Path(argv[0]).read_text())
    out = Path(settings["out"])
    result = {}
    try:
        if settings.get("plan"):
            plan(settings, result)
        elif settings.get("names_of"):
            database = odb.dbDatabase.create()
            odb.read_db(database, str(settings["names_of"]))
            result.update(status="ok", names=[database.getTech().getName()] + [lib.getName() for lib in database.getLibs()])
        else:
            session(settings, result)
    except Exception as error:
        traceback.print_exc()
        result.update(status="failed", error=f"{type(error).__name__}: {error}")
    temporary = out.with_name(out.name + ".part")
    temporary.write_text(json.dumps(result))
    temporary.replace(out)
    print(f"reroute session: {result.get('status')} in {result.get('seconds', '?')} s")
    return 0 if result.get("status") in ("ok", "error") else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
