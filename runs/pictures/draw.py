"""Draw a block's supply grid and the straps of a change list over its cell outlines: draw.py DEF CHANGES PNG [TITLE]."""

import json
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def main(def_path, changes_path, png, title=""):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("block")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "M5", "M6", "M7", "added"])}
    edge = units // 5
    x0, y0, x1, y1 = die
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(kdb.Box(*box))

    # macros and stock straps from the DEF
    for name, x, y in re.findall(r"- \S+ (fakeram7_\w+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        width = {"fakeram7_256x34": 8930}.get(name, 8360)
        top.shapes(layers["macro"]).insert(kdb.Box(int(x), int(y), int(x) + width * units // 1000, int(y) + 42000 * units // 1000))
    special = text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]
    for layer, width, x0, y0, x1, y1 in re.findall(r"(M[567]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", special):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) // 2
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        box = kdb.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        top.shapes(layers[layer]).insert(box)

    # straps that the change list added, drawn wide enough to see
    for line in open(changes_path):
        record = json.loads(line)
        if record.get("type") == "strap":
            x0, y0, x1, y1 = record["box"]
            # about a pixel at 640 pixels a side, so that dense fills stay readable
            grow = max(1, (die[2] - die[0]) // 1280)
            top.shapes(layers["added"]).insert(kdb.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        layout.write("/tmp/draw_block.gds")
        view.load_layout("/tmp/draw_block.gds", True)
    colours = {"die": 0x000000, "macro": 0x808080, "M5": 0x9ecae1, "M6": 0xa1d99b, "M7": 0xfdae6b, "added": 0xd7301f}
    for number, name in enumerate(["die", "macro", "M5", "M6", "M7", "added"]):
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = props.frame_color = colours[name]
        props.dither_pattern = 0 if name in ("added", "die") else 2
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 640, 640)
    print(f"draw.py: {png}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
