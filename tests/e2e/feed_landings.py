"""Exit 1 when a judged database puts an added shape or a signal wire on the landing layers over a feed pin."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402

from pdnaugment.odb.export import Refused, wire_patches  # noqa: E402

SUPPLY = ("POWER", "GROUND")


class CannotRun(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise CannotRun(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    return database, chip.getBlock()


def feed_pins(block):
    """{net: (layer, [box, ...])}: each supply net's block pins on its highest pin layer."""
    found = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() not in SUPPLY:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    found.setdefault(net.getName(), []).append((layer.getRoutingLevel(), layer.getName(), box_of(box)))
    feed = {}
    for name, pins in found.items():
        top = max(level for level, _, _ in pins)
        feed[name] = (next(layer for level, layer, _ in pins if level == top),
                      sorted(box for level, _, box in pins if level == top))
    return feed


def landing_layers(tech, pin_layer):
    """The cut layer and the routing layer right above the feed pins' layer (V6 and M7 over M6 pins)."""
    layer = tech.findLayer(pin_layer)
    cut = layer.getUpperLayer() if layer is not None else None
    metal = cut.getUpperLayer() if cut is not None else None
    if cut is None or metal is None or cut.getType() != "CUT" or metal.getType() != "ROUTING":
        raise CannotRun(f"the technology has no cut and routing layer above {pin_layer}")
    return cut.getName(), metal.getName()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_shapes(via, x, y, layers):
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            found.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return found


def shapes(block, layers):
    """Every wire and via shape on the given layers: set of (net, supply, kind, layer, box)."""
    found = set()
    path_iterator = odb.dbWirePathItr()
    wire_path, path_shape = odb.dbWirePath(), odb.dbWirePathShape()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()
              if layer.getType() == "ROUTING"}
    names = {level: layer for layer, level in levels.items()}
    for net in block.getNets():
        name, supply = net.getName(), net.getSigType() in SUPPLY
        wire = net.getWire()
        if wire is not None:
            path_iterator.begin(wire)
            while path_iterator.getNextPath(wire_path):
                while path_iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getVia() or shape.getTechVia()
                        for layer, box in via_shapes(via, *shape.getViaXY(), layers):
                            found.add((name, supply, "wire via", layer, box))
                    elif shape.getTechLayer().getName() in layers:
                        found.add((name, supply, "wire", shape.getTechLayer().getName(), box_of(shape)))
            for level, box in wire_patches(wire, levels):
                if names.get(level) in layers:
                    found.add((name, supply, "wire patch", names[level], tuple(box)))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    for layer, box in via_shapes(via, *sbox.getViaXY(), layers):
                        found.add((name, supply, "special via", layer, box))
                elif sbox.getTechLayer().getName() in layers:
                    found.add((name, supply, "special wire", sbox.getTechLayer().getName(), box_of(sbox)))
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check(judged_path, start_path):
    """Lines naming every offending shape, and a summary line."""
    _, start = read(start_path)
    _, judged = read(judged_path)
    feed = feed_pins(start)
    if not feed:
        raise CannotRun(f"{start_path} has no block pin on a supply net")
    if feed_pins(judged) != feed:
        raise CannotRun(f"the feed pins of {judged_path} differ from those of {start_path}")
    pins = [(net, layer, box) for net, (layer, boxes) in sorted(feed.items()) for box in boxes]
    layers = set()
    for layer in {layer for _, layer, _ in pins}:
        layers.update(landing_layers(judged.getTech(), layer))
    before = shapes(start, layers)
    found = shapes(judged, layers)
    offending, over = [], set()
    for shape in sorted(found):
        net, supply, kind, layer, box = shape
        # Supply shapes of the start belong to the stock grid; every added shape and every signal wire counts.
        if supply and shape in before:
            continue
        for pin_net, pin_layer, pin in pins:
            if overlaps(box, pin):
                over.add(shape)
                offending.append(f"{net} {kind} {layer} {' '.join(map(str, box))} over the {pin_net} feed pin "
                                 f"{pin_layer} {' '.join(map(str, pin))}")
    summary = (f"{len(pins)} feed pins on {', '.join(sorted({layer for _, layer, _ in pins}))}, "
               f"{len(found)} shapes on {' or '.join(sorted(layers))}, {len(found - before)} of them added, "
               f"{len(over)} over a feed pin")
    return offending, summary


def main(argv):
    parser = argparse.ArgumentParser(prog="feed_landings.py")
    parser.add_argument("judged", help="the database to check")
    parser.add_argument("start", help="the start that it was made from (the same file for the start itself)")
    arguments = parser.parse_args(argv)
    try:
        offending, summary = check(arguments.judged, arguments.start)
    except (CannotRun, Refused) as error:
        print(f"feed_landings: cannot check {arguments.judged}: {error}", file=sys.stderr)
        return 2
    for line in offending:
        print(f"feed_landings: {line}")
    print(f"feed_landings: {arguments.judged}: {summary}")
    return 1 if offending else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except SystemExit:
        raise
    except BaseException as error:  # a crash is never a pass
        print(f"feed_landings: cannot run: {error!r}", file=sys.stderr)
        sys.exit(2)
