"""The kit's KLayout DRC deck over a whole die, in tiles, with macros drawn as their pins as signoff draws them.

    die_drc.py layout GDS PINS TOP OUT.gds          the deck's input: pins as metal, black boxes as their pins
    die_drc.py deck OUT.drc TILE_UM THREADS PART    a run-time copy of the kit's deck, tiled; PART all or back
    die_drc.py same-front REFERENCE.gds CHANGED.gds TOP
    die_drc.py markers REPORT.lyrdb PINS TOP OUT.tsv    the markers, and the rules that ran in ran.txt beside them

The back part holds the rules from M2 up. The front part (wells to M1) reads only the cells' layers, so on a layout
whose front-end layers equal the reference's (same-front), its markers are the reference's and it is not run again.
"""

import os
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

KIT_DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
METAL = {"M1": 19, "V1": 21, "M2": 20, "Pad": 96} | {f"M{n}": 10 * n for n in range(3, 10)} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DRAWN, PIN = 0, 251
# Wider than any spacing rule of the deck. The latch-up rule reaches 30 um, but every tile holds rows with taps.
BORDER_UM = 1.0


def read_pins(path):
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[1] not in METAL:
            raise ValueError(f"{path}:{number}: not a pin line: {line!r}")
        pins.append((words[0], words[1], db.DBox(*map(float, words[2:]))))
    return pins


def layout(gds, pins, top_name, out):
    source = db.Layout()
    source.read(gds)
    if not source.has_cell(top_name):
        raise ValueError(f"{gds} has no cell {top_name}")
    for index in list(source.layer_indexes()):
        info = source.get_info(index)
        if info.datatype == DRAWN:
            continue
        if info.datatype == PIN and info.layer in METAL.values():
            drawn = source.layer(info.layer, DRAWN)
            for cell in source.each_cell():
                cell.shapes(drawn).insert(cell.shapes(index))
        source.delete_layer(index)
    top = source.cell(top_name)
    placed = read_pins(pins)
    for _, layer, box in placed:
        top.shapes(source.layer(METAL[layer], DRAWN)).insert(box)
    saving = db.SaveLayoutOptions()
    saving.format, saving.write_context_info = "GDS2", False
    source.write(out, saving)
    print(f"die_drc: {out} with {len(placed)} macro pin shapes")


def deck(out, tile_um, threads, part):
    if part not in ("all", "back"):
        raise ValueError(f"the part is all or back, not {part}")
    text = ElementTree.parse(KIT_DECK).findtext("text")
    if not text or not re.search(r"^tiles\(", text, re.M):
        raise ValueError(f"{KIT_DECK} holds no deck with a tiles line")
    # Flat, as signoff runs it, but in tiles over the whole die.
    text = re.sub(r"^(deep|verbose\(.*)$", "", text, flags=re.M)
    text = re.sub(r"^tiles\(.*$", f"tiles({float(tile_um):g}.um)", text, flags=re.M)
    text = re.sub(r"^tile_borders\(.*$", f"tile_borders({BORDER_UM:g}.um)", text, flags=re.M)
    text = re.sub(r"^threads\(.*$", f"threads({int(threads)})", text, flags=re.M)
    if part == "back":
        rules = re.search(r'^info\("DRC section"\)$', text, re.M)
        back = re.search(r"^###\s+M2\s*$", text, re.M)
        if not rules or not back or back.start() < rules.end():
            raise ValueError(f"{KIT_DECK} has no DRC section with an M2 heading to split at")
        front = text[rules.end():back.start()]
        if any(word in text[back.start():] for word in re.findall(r"^(\w+) = ", front, re.M)):
            raise ValueError(f"the back part of {KIT_DECK} reads a layer that its front part derives")
        if re.search(r"\b(m[2-9]|v[1-9]|pad)\b", front):
            raise ValueError(f"the front part of {KIT_DECK} reads metal from M2 up, so it can't be left out")
        text = text[:rules.end()] + "\n" + text[back.start():]
    Path(out).write_text(text + '\nputs "DECK FINISHED"\n')


FRONT = (1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19, 88, 97, 98, 99, 110)


def front_content(layout, top):
    """What the front part of the deck reads: each cell with front-end shapes, and where the top places it."""
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).layer in FRONT and layout.get_info(index).datatype == DRAWN]
    cells = {}
    for cell in layout.each_cell():
        shapes = sorted((layout.get_info(index).layer, str(shape.polygon)) for index in layers
                        for shape in cell.shapes(index).each())
        cells[cell.cell_index()] = shapes
    holding = {index for index, shapes in cells.items() if shapes}
    for index in layout.each_cell_bottom_up():
        if any(child in holding for child in layout.cell(index).each_child_cell()):
            holding.add(index)
    placed = sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans))
                    for instance in top.each_inst() if instance.cell_index in holding)
    drawn = {layout.cell(index).name: shapes for index, shapes in cells.items() if index in holding}
    return placed, drawn


def same_front(reference, changed, top_name):
    contents = []
    for path in (reference, changed):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(top_name):
            raise ValueError(f"{path} has no cell {top_name}")
        contents.append(front_content(layout, layout.cell(top_name)))
    (placed0, drawn0), (placed1, drawn1) = contents
    if placed0 != placed1:
        raise ValueError(f"{changed} places {len(set(placed0) ^ set(placed1))} cells with front-end layers "
                         f"other than {reference}")
    differ = sorted(name for name in drawn0.keys() | drawn1.keys() if drawn0.get(name) != drawn1.get(name))
    if differ:
        raise ValueError(f"{changed} draws the front-end layers of {len(differ)} cells otherwise, such as {differ[:3]}")
    print(f"die_drc: {changed} has the front-end layers of {reference}: {len(placed0)} placed cells, "
          f"{len(drawn0)} cells drawn")


def rule_name(name):
    """The deck leaves one rule unnamed and writes some names twice, as signoff reads them."""
    name = (name.strip() or "M1.S.2").split(" :")[0]
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def markers(report, pins, top_name, out):
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top_name or root.find("items") is None:
        raise ValueError(f"{report} is no report on {top_name}")
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    if len(rules) < 100:
        raise ValueError(f"{report} declares {len(rules)} rules, not the kit's deck")
    # A marker on a black box's pin, of the pin's own layer, belongs to the abstract and is left out.
    abstracts = [(layer + ".", box.enlarged(0.001)) for _, layer, box in read_pins(pins)]
    lines, left_out = [], 0
    for item in root.iterfind("items/item"):
        rule = rule_name(item.findtext("category", "").strip("'\""))
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)]
        if not points:
            raise ValueError(f"{report}: a marker of {rule} has no place: {values[:80]!r}")
        xs, ys = zip(*points)
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if any(rule.startswith(layer) and box.inside(pin) for layer, pin in abstracts):
            left_out += 1
            continue
        lines.append(f"{rule}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}")
    Path(out).write_text("rule\tx0\ty0\tx1\ty1\n" + "".join(line + "\n" for line in sorted(set(lines))))
    Path(out).with_name("ran.txt").write_text("".join(f"{rule}\n" for rule in sorted({rule_name(name) for name in rules})))
    print(f"die_drc: {len(set(lines))} markers in {len({line.split()[0] for line in lines})} rules, "
          f"{left_out} on macro pins left out; {len(rules)} rules ran")


COMMANDS = {"layout": (layout, 4), "deck": (deck, 4), "same-front": (same_front, 3), "markers": (markers, 4)}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS or len(sys.argv) != COMMANDS[sys.argv[1]][1] + 2:
        sys.exit(__doc__)
    try:
        COMMANDS[sys.argv[1]][0](*sys.argv[2:])
    except (ValueError, OSError, RuntimeError) as error:
        sys.exit(f"die_drc: {error}")
