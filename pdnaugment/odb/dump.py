"""A sorted dump of every supply special wire and via of a database, for shape-by-shape comparison:
openroad -python dump.py INPUT.odb OUT.txt [--routed]. With --routed, every net's routed wiring follows as
shapes. Vias are dumped as their absolute boxes, so that two databases whose via definitions carry other
names still compare equal when their metal and cuts are equal."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402

from pdnaugment.odb.apply import decode_wiring  # noqa: E402


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append(f"{layer.getName()}:{box.xMin() + x},{box.yMin() + y},{box.xMax() + x},{box.yMax() + y}")
    return " ".join(sorted(boxes))


def special_lines(block):
    lines = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            kind = swire.getWireType()
            for sbox in swire.getWires():
                shape = sbox.getWireShapeType()
                if sbox.isVia():
                    via = sbox.getBlockVia() or sbox.getTechVia()
                    x, y = sbox.getViaXY()
                    lines.append(f"{net.getName()} {kind} {shape} VIA {x} {y} {via_boxes(via, x, y)}")
                else:
                    lines.append(f"{net.getName()} {kind} {shape} {sbox.getTechLayer().getName()} "
                                 f"{sbox.xMin()} {sbox.yMin()} {sbox.xMax()} {sbox.yMax()}")
    return sorted(lines)


def routed_lines(block):
    lines = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        lines.append(f"{net.getName()} WIRE " + " ".join(" ".join(map(str, step)) + ";" for step in decode_wiring(wire)))
    return sorted(lines)


def dump(path, routed=False):
    """Lines of the dump of a database file."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    lines = special_lines(block)
    if routed:
        lines += routed_lines(block)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(prog="dump.py")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--routed", action="store_true")
    arguments = parser.parse_args(argv)
    if not Path(arguments.odb).is_file():
        print(f"pdnaugment: error: no database {arguments.odb}", file=sys.stderr)
        return 2
    lines = dump(arguments.odb, arguments.routed)
    Path(arguments.out).write_text("".join(line + "\n" for line in lines))
    print(f"{len(lines)} lines in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
