"""Floorplan kept from an earlier build of the block: openroad -python kept.py export KEPT.odb FOLDER, or
openroad -python kept.py compare KEPT.odb NEW.odb."""

import argparse
import sys
from pathlib import Path

import odb


def load(path):
    if not Path(path).is_file():
        sys.exit(f"kept.py: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"kept.py: {path} holds no block")
    return block


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def pin_lines(block, signals_only):
    lines = []
    for term in block.getBTerms():
        if signals_only and supply(term.getNet()):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                lines.append(f"{term.getName()} {box.getTechLayer().getName()} " + " ".join(map(str, corners(box))))
    return sorted(lines)


def floorplan_lines(block):
    """Everything that the drop keeps: die, core, rows, macros, pins, obstructions and the supply grid."""
    lines = [f"die {corners(block.getDieArea())}", f"core {corners(block.getCoreArea())}"]
    for row in block.getRows():
        lines.append(f"row {row.getSite().getName()} {row.getOrigin()} {row.getOrient()} {row.getSiteCount()}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            lines.append(f"macro {inst.getName()} {inst.getMaster().getName()} {inst.getOrigin()} "
                         f"{inst.getOrient()} {inst.getPlacementStatus()}")
    lines += [f"pin {line}" for line in pin_lines(block, signals_only=False)]
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        lines.append(f"obstruction {box.getTechLayer().getName()} {corners(box)}")
    for blockage in block.getBlockages():
        lines.append(f"blockage {corners(blockage.getBBox())} soft {blockage.isSoft()}")
    for net in block.getNets():
        if not supply(net):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    lines.append(f"grid {net.getName()} via {via.getName()} {box.getViaXY()}")
                else:
                    lines.append(f"grid {net.getName()} {box.getTechLayer().getName()} {corners(box)}")
    return sorted(lines)


def write_if_changed(path, text):
    """Leave an unchanged file alone, so that make's dates follow content."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def export(arguments):
    block = load(arguments.kept)
    units = block.getDbUnitsPerMicron()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    pins = pin_lines(block, signals_only=True)
    if not pins:
        sys.exit(f"kept.py: {arguments.kept} has no placed signal pins")
    write_if_changed(folder / "kept_pins.txt", "\n".join(pins) + "\n")

    def microns(rect):
        return " ".join(f"{value / units:.4f}" for value in corners(rect))

    write_if_changed(folder / "kept_floorplan.mk",
        f"# floorplan\n"
        f"# written by kept.py from {arguments.kept}\n"
        f"export DIE_AREA = {microns(block.getDieArea())}\n"
        f"export CORE_AREA = {microns(block.getCoreArea())}\n"
        f"export ROUTER_KEPT_PINS = {(folder / 'kept_pins.txt').resolve()}\n")
    print(f"kept.py: die, core and {len(pins)} pin shapes of {arguments.kept}")


def compare(arguments):
    kept = floorplan_lines(load(arguments.kept))
    new = floorplan_lines(load(arguments.new))
    lost = sorted(set(kept) - set(new))
    added = sorted(set(new) - set(kept))
    for line in lost[:20]:
        print(f"kept.py: only in {arguments.kept}: {line}")
    for line in added[:20]:
        print(f"kept.py: only in {arguments.new}: {line}")
    if lost or added or len(kept) != len(new):
        sys.exit(f"kept.py: floorplans differ ({len(lost)} lines lost, {len(added)} added)")
    kinds = {}
    for line in kept:
        kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    print("kept.py: same floorplan, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("export", help="die, core and signal pins of the kept database, for the flow")
    one.add_argument("kept")
    one.add_argument("folder")
    one.set_defaults(run=export)
    two = commands.add_parser("compare", help="the kept floorplan against a new database")
    two.add_argument("kept")
    two.add_argument("new")
    two.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
