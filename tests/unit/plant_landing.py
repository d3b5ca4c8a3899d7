"""openroad -python plant_landing.py INPUT.odb OUTPUT.odb KIND [--away]: a copy with one shape planted on the
landing layers over the first VDD feed pin (KIND signal: an M7 wire of a new signal net, strap: a VDD M7 special
wire, cut: a VDD V6 via), or with --away, clear of every feed pin. Prints the planted box."""

import sys

import odb

source, target, kind = sys.argv[1:4]
away = "--away" in sys.argv[4:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()

# supply pins on their highest layer
pins = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and net.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append((box.getTechLayer().getRoutingLevel(), net.getName(), box))
top = max(level for level, _, _ in pins)
pins = [(name, box) for level, name, box in pins if level == top]
pin = next(box for name, box in pins if name == "VDD")

x = (pin.xMin() + pin.xMax()) // 2 // 64 * 64
y = (pin.yMin() + pin.yMax()) // 2
if away:
    def clear(y):
        return all(y + 600 <= box.yMin() or box.yMax() <= y - 600 for _, box in pins)
    y = next(step for step in range(pin.yMax(), block.getDieArea().yMax(), 100) if clear(step))
box = (x - 16, y - 500, x + 16, y + 500)

m7 = tech.findLayer("M7")
vdd = block.findNet("VDD")
if kind == "signal":
    net = odb.dbNet.create(block, "planted_landing")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m7, "ROUTED")
    encoder.addPoint(x, y - 500)
    encoder.addPoint(x, y + 500)
    encoder.end()
elif kind == "strap":
    swire = odb.dbSWire.create(vdd, "ROUTED")
    odb.dbSBox.create(swire, m7, *box, "STRIPE")
elif kind == "cut":
    swire = odb.dbSWire.create(vdd, "ROUTED")
    odb.dbSBox.create(swire, tech.findVia("VIA67"), x, y, "NONE")
else:
    sys.exit(f"plant_landing.py: unknown kind {kind}")
odb.write_db(database, target)
print("planted", kind, *box)
