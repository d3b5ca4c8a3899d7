"""openroad -python plant_drop.py INPUT.odb OUTPUT.odb PLANT [PLANT ...]: a copy of a database with planted edits."""

import shutil
import sys
import tempfile
from pathlib import Path

import odb

source, target, *plants = sys.argv[1:]
if not plants:
    sys.exit("plant_drop.py: no plant given")
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()


def layer_of(name):
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"plant_drop.py: no layer {name}")
    return layer


def net_of(name):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"plant_drop.py: no net {name}")
    return net


def plant_wire(name, layer, x0, y0, x1, y1):
    if block.findNet(name) is not None:
        sys.exit(f"plant_drop.py: a net {name} exists already")
    net = odb.dbNet.create(block, name)
    level = layer_of(layer)
    # An extracted net with no pin gives a SPEF entry that the timer cannot read, so the wire starts on a port.
    port = odb.dbBTerm.create(net, name)
    port.setIoType("INPUT")
    port.setSigType("SIGNAL")
    pin = odb.dbBPin.create(port)
    half = level.getWidth() // 2
    odb.dbBox.create(pin, level, x0 - half, y0 - half, x0 + half, y0 + half)
    pin.setPlacementStatus("PLACED")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(level, "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addBTerm(port)
    encoder.addPoint(x1, y1)
    encoder.end()
    return f"wire {name} {layer} {x0} {y0} {x1} {y1}"


def split_array(swire, box, layer, x0, y0, x1, y1):
    """Replace a via array whose metal on the layer meets the box by the runs of its cuts that stay clear of it."""
    via = box.getBlockVia()
    if via is None or not via.hasParams():
        sys.exit(f"plant_drop.py: the via {(box.getTechVia() or via).getName()} under the gap is not an array")
    params = via.getViaParams()
    rows, columns = params.getNumCutRows(), params.getNumCutCols()
    if rows != 1 and columns != 1:
        sys.exit(f"plant_drop.py: the via {via.getName()} under the gap has {rows} rows and {columns} columns")
    along_x = rows == 1
    count = columns if along_x else rows
    size = params.getXCutSize() if along_x else params.getYCutSize()
    pitch = size + (params.getXCutSpacing() if along_x else params.getYCutSpacing())
    reach = max(params.getXBottomEnclosure(), params.getXTopEnclosure()) if along_x else \
        max(params.getYBottomEnclosure(), params.getYTopEnclosure())
    x, y = box.getViaXY()
    centre, low, high = (x, x0, x1) if along_x else (y, y0, y1)
    offsets = [(index - (count - 1) / 2) * pitch for index in range(count)]
    kept = [centre + offset + size / 2 + reach <= low or centre + offset - size / 2 - reach >= high for offset in offsets]
    runs, start = [], None
    for index, keep in enumerate(kept + [False]):
        if keep and start is None:
            start = index
        elif not keep and start is not None:
            runs.append((start, index - start))
            start = None
    shape = box.getWireShapeType()
    odb.dbSBox.destroy(box)
    for number, (first, length) in enumerate(runs):
        piece = odb.dbVia.create(block, f"{via.getName()}_gap{number}_{x}_{y}")
        copy = odb.dbViaParams()
        for name in ("BottomLayer", "CutLayer", "TopLayer", "NumCutRows", "NumCutCols", "XCutSize", "YCutSize",
                     "XCutSpacing", "YCutSpacing", "XBottomEnclosure", "YBottomEnclosure", "XTopEnclosure",
                     "YTopEnclosure", "XOrigin", "YOrigin", "XBottomOffset", "YBottomOffset", "XTopOffset",
                     "YTopOffset"):
            getattr(copy, "set" + name)(getattr(params, "get" + name)())
        (copy.setNumCutCols if along_x else copy.setNumCutRows)(length)
        piece.setViaParams(copy)
        middle = int(round(centre + (offsets[first] + offsets[first + length - 1]) / 2))
        odb.dbSBox.create(swire, piece, middle if along_x else x, y if along_x else middle, shape)
    return len(runs)


def plant_gap(name, layer, x0, y0, x1, y1):
    level = layer_of(layer)
    wires = arrays = 0
    for swire in net_of(name).getSWires():
        for box in list(swire.getWires()):
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                vx, vy = box.getViaXY()
                meets = [shape for shape in via.getBoxes() if shape.getTechLayer() is not None
                         and shape.getTechLayer().getName() == layer and shape.xMin() + vx < x1
                         and x0 < shape.xMax() + vx and shape.yMin() + vy < y1 and y0 < shape.yMax() + vy]
                if meets:
                    split_array(swire, box, layer, x0, y0, x1, y1)
                    arrays += 1
                continue
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            bx0, by0, bx1, by1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            if bx1 <= x0 or x1 <= bx0 or by1 <= y0 or y1 <= by0:
                continue
            shape = box.getWireShapeType()
            if bx1 - bx0 >= by1 - by0:
                pieces = [(bx0, by0, x0, by1), (x1, by0, bx1, by1)]
            else:
                pieces = [(bx0, by0, bx1, y0), (bx0, y1, bx1, by1)]
            odb.dbSBox.destroy(box)
            for px0, py0, px1, py1 in pieces:
                if px0 < px1 and py0 < py1:
                    odb.dbSBox.create(swire, level, px0, py0, px1, py1, shape)
            wires += 1
    if not wires:
        sys.exit(f"plant_drop.py: no special wire of {name} on {layer} meets the gap")
    return f"gap {name} {layer} {x0} {y0} {x1} {y1} in {wires} wires and {arrays} via arrays"


def plant_library(path):
    # odb names a library after its file's whole name, and the flow's libraries go by the name without ".lef"
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / Path(path).stem
        shutil.copyfile(path, copy)
        library = odb.read_lef(database, str(copy))
    if library is None:
        sys.exit(f"plant_drop.py: cannot read {path}")
    return f"library {library.getName()} from {path}"


def plant_macro(name, master_name, x0, y0, halo):
    master = database.findMaster(master_name)
    if master is None:
        sys.exit(f"plant_drop.py: no master {master_name}")
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(x0, y0)
    inst.setPlacementStatus("FIRM")
    odb.dbBox.create(inst, halo, halo, halo, halo)
    return f"macro {name} {master_name} at {x0} {y0} halo {halo}"


def plant_rename(old, new):
    if block.findNet(new) is not None:
        sys.exit(f"plant_drop.py: a net {new} exists already")
    net_of(old).rename(new)
    return f"rename {old} {new}"


# plants, each one argument of words joined by commas:
#   wire,NET,LAYER,X0,Y0,X1,Y1   a new signal net and its input port, with one path at the layer's width between two points
#   gap,NET,LAYER,X0,Y0,X1,Y1    the net's special wires and via arrays on LAYER lose the part inside the box
#   library,LEF                  the masters of a LEF file, as a library named after it
#   macro,NAME,MASTER,X0,Y0,HALO a placed instance with HALO units of halo on every side
#   rename,OLD,NEW               the net OLD is called NEW
for plant in plants:
    kind, *words = plant.split(",")
    if kind in ("wire", "gap") and len(words) == 6:
        done = (plant_wire if kind == "wire" else plant_gap)(words[0], words[1], *map(int, words[2:]))
    elif kind == "library" and len(words) == 1:
        done = plant_library(words[0])
    elif kind == "macro" and len(words) == 5:
        done = plant_macro(words[0], words[1], *map(int, words[2:]))
    elif kind == "rename" and len(words) == 2:
        done = plant_rename(*words)
    else:
        sys.exit(f"plant_drop.py: cannot read the plant {plant}")
    print("planted", done)
odb.write_db(database, target)
