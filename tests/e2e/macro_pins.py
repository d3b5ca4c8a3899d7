"""Pin shapes of every block macro of a database, placed, one "INSTANCE LAYER x0 y0 x1 y1" line each in um:
openroad -python macro_pins.py INPUT.odb OUT.txt"""

import sys

import odb


def main(path, out):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    lines = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        if not instance.isPlaced():
            print(f"macro_pins: {instance.getName()} is not placed", file=sys.stderr)
            return 2
        transform = instance.getTransform()
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    # The bindings take no Rect here, so the two corners go through as points.
                    points = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for point in points:
                        transform.apply(point)
                    xs, ys = sorted(point.x() for point in points), sorted(point.y() for point in points)
                    corners = (xs[0], ys[0], xs[1], ys[1])
                    lines.append(f"{instance.getName()} {layer.getName()} " + " ".join(f"{value / units:.4f}" for value in corners))
    with open(out, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print(f"macro_pins: {len(lines)} pin shapes")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: macro_pins.py INPUT.odb OUT.txt")
    sys.exit(main(*sys.argv[1:]))
