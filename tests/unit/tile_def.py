"""python3 tile_def.py INPUT.def COLUMNS ROWS OUTPUT.def: a large die made of copies of a routed block's DEF."""

import math
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)((?:\s+-?\d+)?)\s*\)")


def sections(lines):
    """{name: (head line, body lines)} of the counted sections, and the lines before the first of them."""
    found, header, current = {}, [], None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if current is None and re.match(r"^[A-Z]+ \d+ ;$", line.strip()) and word not in ("VERSION",):
            current = word
            found[current] = (line, [])
        elif current is not None and line.strip() == f"END {current}":
            current = None
        elif current is not None:
            found[current][1].append(line)
        elif word not in ("END",):
            header.append(line)
    return header, found


def statements(body):
    """The body's statements, each a list of lines from its "- " line to the line that ends it with ";"."""
    found = []
    for line in body:
        if line.lstrip().startswith("- "):
            found.append([line])
        else:
            found[-1].append(line)
    return found


def moved(text, dx, dy):
    """text with every absolute point moved by (dx, dy); "*" stays, and an extension stays as it is."""
    def one(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(one, text)


def placed(text, dx, dy):
    """text with the points of its placements moved by (dx, dy); a pin's shapes stay relative to them."""
    return re.sub(r"(\+ (?:PLACED|FIXED|COVER) )(\([^)]*\))", lambda match: match.group(1) + moved(match.group(2), dx, dy),
                  text)


def renamed(text, prefix, names):
    """text with each whole-token name of names given the prefix."""
    return " ".join(prefix + token if token in names else token for token in text.split(" "))


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, columns, rows, target = Path(argv[0]), int(argv[1]), int(argv[2]), Path(argv[3])
    lines = source.read_text().splitlines()
    header, found = sections(lines)

    # tile step: a multiple of every track pitch, the site and a pair of rows, so that each copy lands on the
    # same grids as the first
    die = [int(value) for value in NUMBER.findall(next(line for line in header if line.startswith("DIEAREA")))]
    steps_x, steps_y = [], []
    row_heights = sorted({int(line.split()[4]) for line in header if line.startswith("ROW ")})
    for line in header:
        words = line.split()
        if words[0] == "TRACKS":
            (steps_x if words[1] == "X" else steps_y).append(int(words[6]))
        elif words[0] == "ROW":
            steps_x.append(int(words[11]))
    steps_y.append(2 * (row_heights[1] - row_heights[0]))
    unit_x, unit_y = math.lcm(*steps_x), math.lcm(*steps_y)
    step_x = unit_x * math.ceil((die[2] - die[0]) / unit_x)
    step_y = unit_y * math.ceil((die[3] - die[1]) / unit_y)
    width, height = step_x * columns, step_y * rows
    tiles = [(column, row) for row in range(rows) for column in range(columns)]

    def prefix(tile):
        return f"t{tile[0]}_{tile[1]}_"

    out = []
    for line in header:
        words = line.split()
        if words[0] == "DESIGN":
            out.append(f"DESIGN {words[1]}_tiled ;")
        elif words[0] == "DIEAREA":
            out.append(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[0] + width} {die[1] + height} ) ;")
        elif words[0] == "ROW":
            for tile in tiles:
                words = line.split()
                words[1] = prefix(tile) + words[1]
                words[3] = str(int(words[3]) + tile[0] * step_x)
                words[4] = str(int(words[4]) + tile[1] * step_y)
                out.append(" ".join(words))
        elif words[0] == "TRACKS":
            span = width if words[1] == "X" else height
            words[4] = str((span - int(words[2])) // int(words[6]) + 1)
            out.append(" ".join(words))
        elif words[0] == "GCELLGRID":
            span = width if words[1] == "X" else height
            words[4] = str(span // int(words[6]))
            out.append(" ".join(words))
        else:
            out.append(line)

    # vias and rules as they are
    for name in ("VIAS", "NONDEFAULTRULES"):
        if name in found:
            out.append(found[name][0])
            out.extend(found[name][1])
            out.append(f"END {name}")

    components = statements(found["COMPONENTS"][1])
    out.append(f"COMPONENTS {len(components) * len(tiles)} ;")
    for tile in tiles:
        for statement in components:
            text = moved("\n".join(statement), tile[0] * step_x, tile[1] * step_y)
            out.append(text.replace("- ", "- " + prefix(tile), 1))
    out.append("END COMPONENTS")

    # Supply pins become one pin of every tile's ports, signal pins one of each tile.
    pins = statements(found["PINS"][1])
    special = [statement for statement in pins if "+ SPECIAL" in statement[0]]
    signal = [statement for statement in pins if "+ SPECIAL" not in statement[0]]
    out.append(f"PINS {len(special) + len(signal) * len(tiles)} ;")
    for statement in special:
        out.append(statement[0])
        for tile in tiles:
            body = placed("\n".join(statement[1:]), tile[0] * step_x, tile[1] * step_y).rstrip().rstrip(";").rstrip()
            out.append(body)
        out[-1] += " ;"
    pin_names = {statement[0].split()[1] for statement in signal}
    for tile in tiles:
        for statement in signal:
            text = placed("\n".join(statement), tile[0] * step_x, tile[1] * step_y)
            first, rest = text.split("\n", 1)
            first = first.replace(" + NET ", " + NET " + prefix(tile), 1).replace("- ", "- " + prefix(tile), 1)
            out.append(first + "\n" + rest)
    out.append("END PINS")

    # each supply net's wiring from every tile, as one net
    nets = statements(found["SPECIALNETS"][1])
    out.append(found["SPECIALNETS"][0])
    for statement in nets:
        out.append(statement[0])
        for number, tile in enumerate(tiles):
            body = moved("\n".join(statement[1:]), tile[0] * step_x, tile[1] * step_y).rstrip().rstrip(";").rstrip()
            if number:
                body = body.replace("+ ROUTED", "NEW", 1)
            out.append(body)
        out[-1] += " ;"
    out.append("END SPECIALNETS")

    signal_nets = statements(found["NETS"][1])
    instance_names = {statement[0].split()[1] for statement in components}
    net_names = {statement[0].split()[1] for statement in signal_nets}
    out.append(f"NETS {len(signal_nets) * len(tiles)} ;")
    for tile in tiles:
        for statement in signal_nets:
            text = moved("\n".join(statement), tile[0] * step_x, tile[1] * step_y)
            head, _, rest = text.partition("+")
            head = renamed(head, prefix(tile), instance_names | net_names)
            head = re.sub(r"\( PIN (\S+) \)", lambda match: f"( PIN {prefix(tile) + match.group(1)} )"
                          if match.group(1) in pin_names else match.group(0), head)
            out.append(head + ("+" + rest if rest else ""))
    out.append("END NETS")
    out.append("END DESIGN")
    target.write_text("\n".join(out) + "\n")
    print(f"{target}: {columns} x {rows} copies of {source.name}, {len(components) * len(tiles)} components, "
          f"die {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
