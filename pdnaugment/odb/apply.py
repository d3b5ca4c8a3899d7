"""Apply a change list to a copy of a database:
openroad -python apply.py INPUT.odb CHANGES.jsonl FOLDER [--lef FILE ...] [--lef-folder DIR ...] [--run RUNFILE]
[--name augmented]. Writes FOLDER/NAME.odb and FOLDER/NAME.def; the input is never written."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402

from pdnaugment import changes  # noqa: E402

RAW_RECT = 14


class Refused(Exception):
    pass


# routed wiring as change-list steps

def decode_wiring(wire):
    """The steps of a routed wire as the change list's reroute records hold them, in the encoder's order."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    raw_rects = [[wire.getData(index + step) for step in range(4)]
                 for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RAW_RECT]
    steps, step_of, rects = [], {}, iter(raw_rects)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(["junction", step_of[decoder.getJunctionValue()], decoder.getWireType()])
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            kind = "short" if opcode == odb.dbWireDecoder.SHORT else "vwire"
            steps.append([kind, step_of[decoder.getJunctionValue()], decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            steps.append(["point", x, y])
            step_of[decoder.getJunctionId()] = len(steps) - 1
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            steps.append(["point_ext", x, y, extension])
            step_of[decoder.getJunctionId()] = len(steps) - 1
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(["via", decoder.getVia().getName()])
            step_of[decoder.getJunctionId()] = len(steps) - 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(["tech_via", decoder.getTechVia().getName()])
            step_of[decoder.getJunctionId()] = len(steps) - 1
        elif opcode == odb.dbWireDecoder.RECT:
            steps.append(["rect", *next(rects)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            steps.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            steps.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == odb.dbWireDecoder.RULE:
            steps.append(["rule", decoder.getRule().getNonDefaultRule().getName()])
        opcode = decoder.next()
    return steps


def encode_wiring(block, net, steps):
    """Replace a net's routed wire with the given steps."""
    tech = block.getDb().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids, layer_of, current, branch, where = {}, {}, None, None, {}
    for index, step in enumerate(steps):
        kind = step[0]
        following = steps[index + 1] if index + 1 < len(steps) else None
        # The decoder gives a junction's own point again as the first point of its branch; encoded once more, it
        # would add a segment of no length.
        if kind == "point" and branch is not None and list(step[1:3]) == list(where.get(branch, ())):
            ids[index], layer_of[index], where[index], branch = ids[branch], current, where[branch], None
            continue
        branch = step[1] if kind == "junction" else None
        if kind in ("point", "point_ext"):
            where[index] = step[1:3]
        elif kind in ("via", "tech_via") and index:
            where[index] = where.get(max(key for key in where), ()) if where else ()
        rule = None
        if kind in ("path", "junction") and following and following[0] == "rule":
            rule = block.findNonDefaultRule(following[1])
        if kind == "path":
            layer = tech.findLayer(step[1])
            if rule is not None:
                encoder.newPath(layer, step[2], rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, step[2])
            current = layer
        elif kind == "junction":
            if rule is not None:
                encoder.newPath(ids[step[1]], step[2], rule.getLayerRule(layer_of[step[1]]))
            else:
                encoder.newPath(ids[step[1]], step[2])
            current = layer_of[step[1]]
        elif kind == "short":
            current = tech.findLayer(step[2])
            encoder.newPathShort(ids[step[1]], current, step[3])
        elif kind == "vwire":
            current = tech.findLayer(step[2])
            encoder.newPathVirtualWire(ids[step[1]], current, step[3])
        elif kind == "point":
            ids[index] = encoder.addPoint(step[1], step[2])
        elif kind == "point_ext":
            ids[index] = encoder.addPoint(step[1], step[2], step[3])
        elif kind == "via":
            via = block.findVia(step[1])
            ids[index] = encoder.addVia(via)
            current = via.getTopLayer() if via.getBottomLayer() == current else via.getBottomLayer()
        elif kind == "tech_via":
            via = tech.findVia(step[1])
            ids[index] = encoder.addTechVia(via)
            current = via.getTopLayer() if via.getBottomLayer() == current else via.getBottomLayer()
        elif kind == "rect":
            encoder.addRect(*step[1:5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
        if index in ids:
            layer_of[index] = current
    encoder.end()


def wiring_names(steps):
    """(layers, block vias, technology vias, instance pins, block pins) that a wiring names."""
    layers, vias, tech_vias, iterms, bterms = set(), set(), set(), set(), set()
    for step in steps:
        if step[0] == "path":
            layers.add(step[1])
        elif step[0] in ("short", "vwire"):
            layers.add(step[2])
        elif step[0] == "via":
            vias.add(step[1])
        elif step[0] == "tech_via":
            tech_vias.add(step[1])
        elif step[0] == "iterm":
            iterms.add((step[1], step[2]))
        elif step[0] == "bterm":
            bterms.add(step[1])
    return layers, vias, tech_vias, iterms, bterms


# checks

def check_records(block, change_list):
    """Every reason why a record does not fit the database, as sentences."""
    tech = block.getDb().getTech()
    die = block.getDieArea()
    problems = []
    if change_list.header["dbu"] != block.getDbUnitsPerMicron():
        problems.append(f"the change list's dbu {change_list.header['dbu']} is not the database's "
                        f"{block.getDbUnitsPerMicron()}")
    box = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    if change_list.header.get("die", box) != box:
        problems.append(f"the change list's die {change_list.header['die']} is not the database's {box}")
    if change_list.header.get("design", block.getName()) != block.getName():
        problems.append(f"the change list was made on the block {change_list.header['design']}, not on "
                        f"{block.getName()}")
    defined = {}
    for record in change_list.via_defs:
        cut, bottom, top = (tech.findLayer(record[key]) for key in ("cut", "bottom", "top"))
        if cut is None or cut.getType() != "CUT" or bottom is None or top is None:
            problems.append(f"via definition {record['name']} names a layer that the technology lacks")
            continue
        if cut.getLowerLayer() != bottom or cut.getUpperLayer() != top:
            problems.append(f"via definition {record['name']}: {record['cut']} does not join {record['bottom']} and "
                            f"{record['top']}")
        existing = block.findVia(record["name"])
        if existing is not None and not same_params(existing, record):
            problems.append(f"via definition {record['name']} differs from the database's via of that name")
        if tech.findVia(record["name"]) is not None:
            problems.append(f"via definition {record['name']} has the name of a technology via")
        defined[record["name"]] = record
    for record in change_list.records:
        kind = record["type"]
        net = block.findNet(record["net"])
        where = f"{kind} {record.get('id', record['net'])} of candidate {record['candidate']}"
        if net is None:
            problems.append(f"{where}: net {record['net']} is not in the design")
            continue
        if kind in ("strap", "via") and net.getSigType() not in ("POWER", "GROUND"):
            problems.append(f"{where}: net {record['net']} is not a supply net")
        if kind == "strap":
            layer = tech.findLayer(record["layer"])
            if layer is None or layer.getType() != "ROUTING":
                problems.append(f"{where}: {record['layer']} is not a routing layer")
            x0, y0, x1, y1 = record["box"]
            if x0 < die.xMin() or y0 < die.yMin() or x1 > die.xMax() or y1 > die.yMax():
                problems.append(f"{where}: the box leaves the die")
        elif kind == "via":
            if record["via"] not in defined and tech.findVia(record["via"]) is None and block.findVia(record["via"]) is None:
                problems.append(f"{where}: via {record['via']} is neither defined in the list nor a technology via")
            x, y = record["at"]
            if not (die.xMin() <= x <= die.xMax() and die.yMin() <= y <= die.yMax()):
                problems.append(f"{where}: the via lies outside the die")
        elif kind == "reroute":
            layers, vias, tech_vias, iterms, bterms = wiring_names(record["wiring"])
            for name in sorted(layers):
                if tech.findLayer(name) is None:
                    problems.append(f"{where}: the wiring names layer {name}, which the technology lacks")
            for name in sorted(vias):
                if block.findVia(name) is None and name not in defined:
                    problems.append(f"{where}: the wiring names via {name}, which the database lacks")
            for name in sorted(tech_vias):
                if tech.findVia(name) is None:
                    problems.append(f"{where}: the wiring names technology via {name}, which does not exist")
            for inst, pin in sorted(iterms):
                found = block.findInst(inst)
                if found is None or found.findITerm(pin) is None or found.findITerm(pin).getNet() != net:
                    problems.append(f"{where}: pin {inst}/{pin} is not on net {record['net']}")
            for name in sorted(bterms):
                if block.findBTerm(name) is None or block.findBTerm(name).getNet() != net:
                    problems.append(f"{where}: block pin {name} is not on net {record['net']}")
    return problems


def same_params(via, record):
    if not via.hasParams():
        return False
    params = via.getViaParams()
    return ([params.getXCutSize(), params.getYCutSize()] == record["cut_size"]
            and [params.getXCutSpacing(), params.getYCutSpacing()] == record["cut_spacing"]
            and params.getNumCutRows() == record["rows"] and params.getNumCutCols() == record["columns"]
            and [params.getXBottomEnclosure(), params.getYBottomEnclosure()] == record["enclosure_bottom"]
            and [params.getXTopEnclosure(), params.getYTopEnclosure()] == record["enclosure_top"]
            and params.getCutLayer().getName() == record["cut"])


# edits

def create_via(block, record):
    """A block via with the via_def record's parameters, as pdngen makes its arrays."""
    tech = block.getDb().getTech()
    via = odb.dbVia_create(block, record["name"])
    params = odb.dbViaParams()
    params.setBottomLayer(tech.findLayer(record["bottom"]))
    params.setCutLayer(tech.findLayer(record["cut"]))
    params.setTopLayer(tech.findLayer(record["top"]))
    params.setXCutSize(record["cut_size"][0])
    params.setYCutSize(record["cut_size"][1])
    params.setXCutSpacing(record["cut_spacing"][0])
    params.setYCutSpacing(record["cut_spacing"][1])
    params.setXBottomEnclosure(record["enclosure_bottom"][0])
    params.setYBottomEnclosure(record["enclosure_bottom"][1])
    params.setXTopEnclosure(record["enclosure_top"][0])
    params.setYTopEnclosure(record["enclosure_top"][1])
    params.setNumCutRows(record["rows"])
    params.setNumCutCols(record["columns"])
    via.setViaParams(params)
    return via


def special_wire(net):
    """The net's ROUTED special wire, which added shapes join; made when the net has none."""
    for swire in net.getSWires():
        if swire.getWireType() == "ROUTED":
            return swire
    return odb.dbSWire_create(net, "ROUTED")


def apply(block, change_list):
    """Make the change list's via definitions and add its records to the block."""
    tech = block.getDb().getTech()
    for record in change_list.via_defs:
        if block.findVia(record["name"]) is None:
            create_via(block, record)
    wires = {}
    for record in change_list.records:
        net = block.findNet(record["net"])
        if record["type"] == "reroute":
            encode_wiring(block, net, record["wiring"])
            continue
        swire = wires.setdefault(net.getName(), special_wire(net))
        if record["type"] == "strap":
            odb.dbSBox_create(swire, tech.findLayer(record["layer"]), *record["box"], "STRIPE")
        else:
            via = block.findVia(record["via"])
            if via is None:
                via = tech.findVia(record["via"])
            odb.dbSBox_create(swire, via, *record["at"], "STRIPE")


def main(argv):
    parser = argparse.ArgumentParser(prog="apply.py")
    parser.add_argument("odb")
    parser.add_argument("changes")
    parser.add_argument("folder")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file the database was read with")
    parser.add_argument("--lef-folder", action="append", default=[], help="where to look for NAME.lef")
    parser.add_argument("--run", help="the run file the change list was made with")
    parser.add_argument("--name", default="augmented")
    arguments = parser.parse_args(argv)
    source = Path(arguments.odb).resolve()
    folder = Path(arguments.folder).resolve()
    outputs = [folder / f"{arguments.name}.odb", folder / f"{arguments.name}.def"]
    try:
        if not source.is_file():
            raise Refused(f"no database {source}")
        if source in outputs:
            raise Refused(f"the output {source} would overwrite the input")
        change_list = changes.read(arguments.changes)
        database = odb.dbDatabase.create()
        odb.read_db(database, str(source))
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None:
            raise Refused(f"{source} holds no block")
        names = [database.getTech().getName()] + [lib.getName() for lib in database.getLibs()]
        given = {Path(path).stem: Path(path) for path in arguments.lef}
        missing = [name for name in names if name not in given]
        folders = [Path(each) for each in arguments.lef_folder] or changes.default_lef_folders(source)
        lefs = dict(given, **changes.find_lefs(missing, folders)) if missing else given
        problems = changes.header_mismatches(change_list.header, source, lefs, arguments.run)
        changes.validate(change_list, {via.getName() for via in database.getTech().getVias()})
        problems += check_records(block, change_list)
        if problems:
            raise Refused(problems[0] + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        apply(block, change_list)
    except (Refused, changes.ChangeListError) as error:
        print(f"pdnaugment: error: {error}", file=sys.stderr)
        return 2
    folder.mkdir(parents=True, exist_ok=True)
    odb.write_db(database, str(outputs[0]))
    odb.write_def(block, str(outputs[1]))
    records = change_list.records
    print(f"applied {len(change_list.via_defs)} via definitions, {sum(r['type'] == 'strap' for r in records)} straps, "
          f"{sum(r['type'] == 'via' for r in records)} vias and {sum(r['type'] == 'reroute' for r in records)} reroutes; "
          f"wrote {outputs[0]} and {outputs[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
