"""Pictures of a block's supply grid and added straps: draw.py DEF CHANGES PNG [TITLE], or with --before START_DEF
START_RUN --after OUTPUT_RUN --budget-mv MV the start beside the output DEF, with the feed pins and the standard cells
over budget in two judged signoff runs."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from pdnaugment.bars import JudgeError, instance_drops  # noqa: E402

# drawn in this order, each over the ones before
LAYERS = ["die", "macro", "M5", "M6", "M7", "added", "over", "VSS feed", "VDD feed", "text"]
COLOURS = {"die": 0x000000, "macro": 0x808080, "M5": 0x9ecae1, "M6": 0xa1d99b, "M7": 0xfdae6b, "added": 0xd7301f,
           "VDD feed": 0x6a00a8, "VSS feed": 0x00838f, "over": 0x000000, "text": 0x000000}
ORIENTATIONS = {"N": kdb.Trans.R0, "W": kdb.Trans.R90, "S": kdb.Trans.R180, "E": kdb.Trans.R270,
                "FN": kdb.Trans.M90, "FW": kdb.Trans.M45, "FS": kdb.Trans.M0, "FE": kdb.Trans.M135}
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)|"
                       r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.find(f"\nEND {name}", start)]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    block = {"units": units, "die": die, "macros": [], "straps": [], "feed": {"VDD": [], "VSS": []}, "places": {}}

    # placements
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS")):
        if master.startswith("fakeram7_"):
            width = {"fakeram7_256x34": 8930}.get(master, 8360)
            block["macros"].append(kdb.Box(int(x), int(y), int(x) + width * units // 1000, int(y) + 42000 * units // 1000))
        block["places"][name.replace("\\", "")] = (int(x), int(y))

    # stock straps
    for layer, width, x0, y0, x1, y1 in re.findall(r"(M[567]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                                   section(text, "SPECIALNETS")):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) // 2
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        block["straps"].append((layer, kdb.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))

    # feed pins, each port's shapes moved to its placement
    for entry in section(text, "PINS").split("\n    - ")[1:]:
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net[1] not in block["feed"]:
            continue
        pending = []
        for match in PIN_SHAPE.finditer(entry):
            if match[1]:
                pending.append(kdb.Box(*map(int, match.group(2, 3, 4, 5))))
                continue
            place = kdb.Trans(int(match[6]), int(match[7])) * ORIENTATIONS[match[8]]
            block["feed"][net[1]] += [place * box for box in pending]
            pending = []
    return block


def read_straps(changes_path):
    return [record["box"] for record in map(json.loads, open(changes_path)) if record.get("type") == "strap"]


def sites(boxes):
    """Pins grouped into bump sites, two pins sharing a site when they lie closer than a pin's length."""
    groups = []
    for box in boxes:
        reach = max(box.width(), box.height())
        near = [group for group in groups if any(box.center().distance(other.center()) < reach for other in group)]
        for group in near:
            groups.remove(group)
        groups.append(sum(near, [box]))
    return len(groups)


def draw_panel(top, layers, block, straps, offset=0, over=(), feed=False):
    move = kdb.Trans(offset, 0)
    units = block["units"]
    edge = units // 5
    x0, y0, x1, y1 = block["die"]
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(move * kdb.Box(*box))
    for box in block["macros"]:
        top.shapes(layers["macro"]).insert(move * box)
    for layer, box in block["straps"]:
        top.shapes(layers[layer]).insert(move * box)

    # added straps, drawn wide enough to see
    grow = max(1, (x1 - x0) // 1280)
    for left, bottom, right, upper in straps:
        top.shapes(layers["added"]).insert(move * kdb.Box(left - grow, bottom - grow, right + grow, upper + grow))

    # The feed pins are 0.288 um tall, under a pixel at this scale, so each is drawn 1.5 um tall.
    if feed:
        for net, boxes in block["feed"].items():
            for box in boxes:
                top.shapes(layers[f"{net} feed"]).insert(move * box.enlarged(0, max(0, (3 * units // 2 - box.height()) // 2)))

    # cells over budget as dots about 1 um across
    dot = units // 2
    for x, y in over:
        top.shapes(layers["over"]).insert(move * kdb.Box(x - dot // 2, y - dot // 2, x + dot * 3 // 2, y + dot * 3 // 2))


def write_text(top, layers, units, text, x, y, size_um):
    """Place a text and return its rough width; font 2 of the view scales with the size and has lower case."""
    label = kdb.Text(text, kdb.Trans(x, y))
    label.size = round(size_um * units)
    label.font = 2
    top.shapes(layers["text"]).insert(label)
    widths = {**dict.fromkeys("ijlI'.,:", 0.5), **dict.fromkeys("ftr() ", 0.75), **dict.fromkeys("mwMW-", 1.3)}
    return round(size_um * units * sum(widths.get(character, 0.95) for character in text))


def render(layout, png, width, height=None, box=None):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)

    # Loading adds a palette entry for every layer, drawn over our own, so the list is cleared first.
    view.clear_layers()
    names = [name for name in LAYERS if layout.find_layer(LAYERS.index(name), 0) is not None]
    for name in names:
        props = klay.LayerPropertiesNode()
        props.source = f"{LAYERS.index(name)}/0"
        props.fill_color = props.frame_color = COLOURS[name]
        props.dither_pattern = 2 if name in ("macro", "M5", "M6", "M7") else 0
        props.name = name

        # A text's origin is drawn as a dot in the frame colour, so text takes its colour from the view instead.
        if name == "text":
            props.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if box is None:
        view.zoom_fit()
        view.save_image(png, width, height or width)
    else:
        height = round(width * box.height() / box.width())
        view.save_image_with_options(png, width, height, 0, 1, 0, box.to_dtype(layout.dbu), False)
    print(f"draw.py: {png}")


def new_layout(units, names):
    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("block")
    return layout, top, {name: layout.layer(LAYERS.index(name), 0) for name in names}


def draw_added(def_path, changes_path, png, title=""):
    block = read_def(def_path)
    layout, top, layers = new_layout(block["units"], ["die", "macro", "M5", "M6", "M7", "added"])
    draw_panel(top, layers, block, read_straps(changes_path))
    render(layout, png, 640)


def over_budget(block, run, budget_mv):
    drops = instance_drops(run)
    names = [name for name, value in drops.items() if value > budget_mv]
    missing = [name for name in names if name not in block["places"]]
    if missing:
        raise SystemExit(f"draw.py: {len(missing)} cells of {run} are not placed in the DEF, such as {missing[0]}")
    return [block["places"][name] for name in names], max(drops.values())


def draw_hotspots(def_path, changes_path, png, title, start_def, start_run, output_run, budget_mv, width):
    start, output = read_def(start_def), read_def(def_path)
    if start["units"] != output["units"] or start["die"] != output["die"]:
        raise SystemExit("draw.py: the start and output DEFs differ in units or die area")
    straps = read_straps(changes_path)
    before, start_worst = over_budget(start, start_run, budget_mv)
    after, output_worst = over_budget(output, output_run, budget_mv)
    units = start["units"]
    x0, y0, x1, y1 = start["die"]
    um = units
    offset = x1 - x0 + 10 * um
    layout, top, layers = new_layout(units, LAYERS)
    draw_panel(top, layers, start, [], 0, before, feed=True)
    draw_panel(top, layers, output, straps, offset, after, feed=True)

    # captions and title
    write_text(top, layers, units, f"start: {len(before):,} cells over {budget_mv:g} mV, worst {start_worst:.1f} mV",
               x0, y1 + 2 * um, 3.2)
    write_text(top, layers, units, f"output: {len(after):,} cells over {budget_mv:g} mV, worst {output_worst:.1f} mV",
               x0 + offset, y1 + 2 * um, 3.2)
    right = x1 + offset
    if title:
        right = max(right, x0 + write_text(top, layers, units, title, x0, y1 + 8 * um, 3.6))

    # legend
    feeds = {net: (len(boxes), sites(boxes)) for net, boxes in output["feed"].items()}
    entries = [("VDD feed", f"VDD feed, {feeds['VDD'][1]} sites"), ("VSS feed", f"VSS feed, {feeds['VSS'][1]} sites"),
               ("over", f"cell over {budget_mv:g} mV"), ("added", f"added strap ({len(straps):,})"), ("macro", "memory"),
               ("M5", "M5 grid"), ("M6", "M6 grid")]
    x = x0
    y = y0 - 7 * um
    for name, label in entries:
        top.shapes(layers[name]).insert(kdb.Box(x, y, x + 4 * um, y + 3 * um))
        x += 5 * um + write_text(top, layers, units, label, x + 5 * um, y, 2.8) + 4 * um

    # Texts count as points in a bounding box, so the frame is set by hand.
    frame = kdb.Box(x0 - 2 * um, y - 2 * um, max(x, right) + 2 * um, y1 + (14 if title else 8) * um)
    render(layout, png, width, box=frame)
    print(f"draw.py: start {len(before)} and output {len(after)} cells over {budget_mv:g} mV, {len(straps)} straps, "
          f"feed {feeds}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="draw.py")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("changes", metavar="CHANGES")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("title", metavar="TITLE", nargs="?", default="")
    parser.add_argument("--before", nargs=2, metavar=("START_DEF", "START_RUN"))
    parser.add_argument("--after", metavar="OUTPUT_RUN")
    parser.add_argument("--budget-mv", type=float)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args(argv)
    if not arguments.before:
        draw_added(arguments.def_path, arguments.changes, arguments.png, arguments.title)
        return
    if not arguments.after or arguments.budget_mv is None:
        parser.error("--before needs --after and --budget-mv")
    try:
        draw_hotspots(arguments.def_path, arguments.changes, arguments.png, arguments.title, *arguments.before,
                      arguments.after, arguments.budget_mv, arguments.width)
    except JudgeError as error:
        raise SystemExit(f"draw.py: {error}")


if __name__ == "__main__":
    main()
