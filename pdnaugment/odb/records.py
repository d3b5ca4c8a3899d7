"""Metal, cuts and pins of a change list's reroute records on a database, for reapply's checks:
openroad -python records.py INPUT.odb CHANGES.jsonl OUT.json. The database is never written."""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import numpy as np  # noqa: E402
import odb  # noqa: E402

from pdnaugment import changes  # noqa: E402
from pdnaugment.odb.apply import create_via, wiring_names  # noqa: E402
from pdnaugment.odb.export import TOP_LEVEL, master_shapes, transform_boxes  # noqa: E402
from pdnaugment.odb.reroute import Geometry  # noqa: E402


def pin_shapes(block, net, levels):
    """{pin name: [(level, x0, y0, x1, y1)]} of every instance and block pin on the net; an instance pin is
    INSTANCE/PIN and a block pin PIN:NAME."""
    found = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        rows, terms = master_shapes(inst.getMaster(), levels)
        index = [number for number, term in enumerate(terms) if term.getName() == iterm.getMTerm().getName()][0]
        mine = rows[rows[:, 0] == index]
        transform = inst.getTransform()
        placed = transform_boxes(mine[:, 2:6], transform.getOrient(), np.array([list(transform.getOffset())], np.int64))
        found[f"{inst.getName()}/{iterm.getMTerm().getName()}"] = [
            (int(level), *map(int, box)) for level, box in zip(mine[:, 1].tolist(), placed[0].tolist())]
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in levels:
                    boxes.append((levels[layer.getName()], box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[f"PIN:{bterm.getName()}"] = boxes
    return found


def touches(metal, boxes):
    """Whether any metal row touches (overlaps or abuts) any of the boxes on the same level."""
    for level, x0, y0, x1, y1 in boxes:
        for row in metal:
            if row[0] == level and row[1] <= x1 and x0 <= row[3] and row[2] <= y1 and y0 <= row[4]:
                return True
    return False


def main(argv):
    if len(argv) != 3:
        print("usage: records.py INPUT.odb CHANGES.jsonl OUT.json", file=sys.stderr)
        return 2
    source, change_path, out = argv
    change_list = changes.read(change_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(source))
    block = database.getChip().getBlock()
    tech = database.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= TOP_LEVEL}
    defined = {record["name"]: record for record in change_list.via_defs}
    geometry = Geometry(block)
    result = []
    for record in change_list.records:
        if record["type"] != "reroute":
            continue
        entry = {"net": record["net"]}
        result.append(entry)
        net = block.findNet(record["net"])
        layers, vias, tech_vias, iterms, bterms = wiring_names(record["wiring"])
        unknown = sorted([name for name in vias if block.findVia(name) is None and name not in defined]
                         + [name for name in tech_vias if tech.findVia(name) is None]
                         + [name for name in layers if tech.findLayer(name) is None])
        if unknown:
            entry["unknown"] = unknown
            continue
        if net is None:
            continue
        for name in sorted(vias):
            if block.findVia(name) is None:
                create_via(block, defined[name])
        metal, cuts = geometry.rows(record["wiring"])
        pins = pin_shapes(block, net, levels)
        entry.update(exists=True, supply=net.getSigType() in ("POWER", "GROUND"),
                     metal=[list(map(int, row)) for row in metal], cuts=[list(map(int, row)) for row in cuts],
                     pins=sorted(pins), named=sorted([f"{inst}/{pin}" for inst, pin in iterms]
                                                     + [f"PIN:{name}" for name in bterms]),
                     untouched=sorted(name for name, boxes in pins.items() if boxes and not touches(metal, boxes)))
    Path(out).write_text(json.dumps(result))
    print(f"records: {len(result)} reroute records measured on {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
