"""Window DEFs for router sessions, cut from the die's DEF as odb writes it."""

import re
from pathlib import Path

import numpy as np


class WindowError(RuntimeError):
    """The die's DEF holds something that a window cannot be cut from."""


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
NUMBERS = re.compile(r"-?\d+(?:\.\d+)?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
PATHS = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+")
TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")
SEGMENT = re.compile(r"\S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")
VIA = re.compile(r"\S+ \( (-?\d+) (-?\d+) \) (\S+)\s*$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPES = ("ROUTED", "FIXED", "COVER", "SHIELD")

# Sections taken as they stand, and those that a window cuts. Any other section stops the cut, since its
# references to cells or nets would not be checked.
VERBATIM = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PROPERTYDEFINITIONS"}
CUT = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
ROTATED = {"E", "W", "FE", "FW"}


def statements(text):
    """The "- " statements of a section's body, each as its text without the closing ";"."""
    found = re.split(r"(?m)^\s*- ", text)
    body = [part.rstrip() for part in found[1:]]
    return [part[:-1].rstrip() if part.endswith(";") else part for part in body]


def reach(numbers):
    """The largest coordinate, in either sign, among numbers."""
    return max((abs(int(float(value))) for value in numbers), default=0)


class Die:
    """The die's DEF, indexed once, from which write() cuts the DEF of one session's window.

    Every window keeps the die's header, rows, tracks, grid, vias and rules as they stand, and every block pin,
    with only those of its ports that reach the window. Cells, supply shapes and blockages are kept where they
    reach the window, and so are the cells on the named nets, whatever their place. A signal net is kept whole
    with its wiring when it is named, and without wiring when it only connects a kept cell, with its connections
    to dropped cells left out. The kept parts stand in the die's order. The session then crops the window as it
    cropped the whole die, so that it starts from the same state. The index also keeps a box for each wire
    segment, via and patch of every signal net, from which wired() finds the nets whose wiring meets an area.
    """

    def __init__(self, def_path, lefs):
        self.path = Path(def_path)
        text = self.path.read_text()
        self.sizes, self.via_reach, self.wire_reach = self._lef(lefs)
        self._pin_nets = None

        # sections, and the text between them as it stands
        self.layout, self.sections = [], {}
        position = 0
        opening = re.compile(r"(?m)^[ \t]*(?:(\w+)[ \t]+\d+[ \t]*;|(PROPERTYDEFINITIONS)|(END[ \t]+DESIGN))[ \t]*$")
        while True:
            match = opening.search(text, position)
            if match is None:
                raise WindowError(f"{self.path}: no END DESIGN")
            self.layout.append(("text", text[position:match.start()]))
            if match.group(3):
                break
            name = match.group(1) or match.group(2)
            if name not in VERBATIM | CUT:
                raise WindowError(f"{self.path}: section {name} cannot be cut to a window")
            closing = re.compile(rf"(?m)^[ \t]*END[ \t]+{name}[ \t]*$").search(text, match.end())
            if closing is None:
                raise WindowError(f"{self.path}: section {name} has no end")
            self.sections[name] = (match.group(0).strip(), text[match.end():closing.start()])
            self.layout.append(("section", name))
            position = closing.end()
        lead = self.layout[0][1]
        area = re.search(r"DIEAREA([^;]*);", lead)
        if area is None:
            raise WindowError(f"{self.path}: no DIEAREA before the first section")
        die = [int(value) for value in NUMBERS.findall(area.group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.via_reach.update(self._def_vias(self.body("VIAS")))
        self.wire_reach = max([self.wire_reach, *map(int, re.findall(r"\bWIDTH\s+(\d+)", self.body("NONDEFAULTRULES")))])

        self._components(statements(self.body("COMPONENTS")))
        self._pins(statements(self.body("PINS")))
        self._blockages(statements(self.body("BLOCKAGES")))
        self._special(statements(self.body("SPECIALNETS")))
        self._nets(statements(self.body("NETS")))

    def body(self, name):
        return self.sections[name][1] if name in self.sections else ""

    # library

    def _lef(self, lefs):
        """{master: (width, height) in dbu}, {technology via: reach in dbu} and the widest routing layer's width in
        dbu, of the LEF files."""
        sizes, vias, width = {}, {}, 0
        for lef in lefs:
            text = Path(lef).read_text()
            units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
            scale = int(units.group(1)) if units else 1000
            for layer in re.finditer(r"(?ms)^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text):
                found = re.search(r"^\s*WIDTH\s+(\S+)\s*;", layer.group(2), re.M)
                if found and re.search(r"\bTYPE\s+ROUTING\b", layer.group(2)):
                    width = max(width, round(float(found.group(1)) * scale))
            for macro in re.finditer(r"(?ms)^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text):
                size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(2))
                if size:
                    sizes[macro.group(1)] = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
            for via in re.finditer(r"(?ms)^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text):
                rects = re.findall(r"\bRECT\s+([^;]*);", via.group(2))
                if rects:
                    vias[via.group(1)] = int(max(abs(float(value)) for rect in rects for value in rect.split()) * scale) + 1
        return sizes, vias, width

    def _def_vias(self, body):
        """{via: reach in dbu} of the VIAS section, from its shapes or its rule's cut array."""
        found = {}
        for statement in statements(body):
            name = statement.split()[0]
            rects = re.findall(r"\+\s*(?:RECT|POLYGON)\s+\S+\s+([^+]*)", statement)
            if rects:
                found[name] = max(reach(NUMBERS.findall(rect)) for rect in rects) + 1
                continue
            values = {key: [int(value) for value in NUMBERS.findall(rest)]
                      for key, rest in re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([^+]*)",
                                                  statement)}
            if not {"CUTSIZE", "CUTSPACING", "ENCLOSURE"} <= set(values):
                raise WindowError(f"{self.path}: via {name} has neither shapes nor a cut array")
            rows, columns = values.get("ROWCOL", [1, 1])
            width = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            height = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            enclosure = values["ENCLOSURE"]
            offsets = reach(map(str, values.get("ORIGIN", []) + values.get("OFFSET", [])))
            found[name] = max(width // 2 + max(enclosure[0], enclosure[2]),
                              height // 2 + max(enclosure[1], enclosure[3])) + 2 * offsets + 1
        return found

    # sections

    def _components(self, parts):
        self.components = parts
        self.component_index = {}
        boxes = np.zeros((len(parts), 4), np.int64)
        for index, part in enumerate(parts):
            words = part.split(None, 2)
            name, master = words[0], words[1]
            self.component_index[name] = index
            placement = PLACEMENT.search(part)
            if placement is None:
                # unplaced: kept in every window, where the session's crop takes it out
                boxes[index] = self.die
                continue
            if master not in self.sizes:
                raise WindowError(f"{self.path}: no LEF size of master {master} (cell {name})")
            width, height = self.sizes[master]
            if placement.group(4) in ROTATED:
                width, height = height, width
            x, y = int(placement.group(2)), int(placement.group(3))
            boxes[index] = (x, y, x + width, y + height)
        self.component_boxes = boxes

    def _pins(self, parts):
        """Each pin as its head and its ports, each port with a box that holds all its shapes."""
        self.pins = []
        for part in parts:
            pieces = re.split(r"(?m)(?=^\s*\+\s*PORT\b)", part)
            head, ports = pieces[0], pieces[1:]
            if not ports and PLACEMENT.search(head):
                raise WindowError(f"{self.path}: pin {head.split()[0]} is placed without a PORT")
            kept = []
            for port in ports:
                placement = PLACEMENT.search(port)
                if placement is None:
                    kept.append((port, self.die))
                    continue
                x, y = int(placement.group(2)), int(placement.group(3))
                shapes = port[:placement.start()] + port[placement.end():]
                size = reach(NUMBERS.findall(" ".join(re.findall(r"\(([^)]*)\)", shapes))))
                vias = re.findall(r"\+\s*VIA\s+(\S+)", shapes)
                if unknown := [name for name in vias if name not in self.via_reach]:
                    raise WindowError(f"{self.path}: pin via {unknown[0]} is not defined")
                size += max((self.via_reach[name] for name in vias), default=0)
                kept.append((port, (x - size, y - size, x + size, y + size)))
            self.pins.append((head, kept))

    def _blockages(self, parts):
        self.blockages = []
        for part in parts:
            points = [int(value) for value in NUMBERS.findall(" ".join(re.findall(r"\(([^)]*)\)", part)))]
            if not points:
                raise WindowError(f"{self.path}: a blockage without shapes: - {part}")
            box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            owner = re.search(r"\+\s*COMPONENT\s+(\S+)", part)
            self.blockages.append((part, box, owner.group(1) if owner else None))

    def _special(self, parts):
        """Each supply net as its head, properties and statements of shapes, each shape a line with its box."""
        self.special = []
        for part in parts:
            lines = part.split("\n")
            head, properties, groups = [lines[0]], [], []
            for line in lines[1:]:
                word = line.split()
                if not word:
                    continue
                if word[0] == "+" and len(word) > 1 and word[1] in SHAPES:
                    groups.append((word[1], []))
                    line = re.sub(r"^\s*\+\s*\w+", "", line, count=1)
                elif word[0] == "NEW":
                    if not groups:
                        raise WindowError(f"{self.path}: NEW before any wiring in - {lines[0].strip()}")
                    line = re.sub(r"^\s*NEW", "", line, count=1)
                elif word[0] in ("+", "("):
                    if groups:
                        raise WindowError(f"{self.path}: a property after the wiring of - {lines[0].strip()}")
                    (properties if word[0] == "+" else head).append(line)
                    continue
                else:
                    raise WindowError(f"{self.path}: cannot read the supply wiring line {line.strip()}")
                groups[-1][1].append((line, self._shape_box(line)))
            self.special.append((head, properties, groups))

    def _shape_box(self, line):
        """A box that holds a supply shape: its points grown by its width and by its via's reach."""
        points, last = [], (None, None)
        for x, y in POINT.findall(line):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        if not points or None in points[0]:
            raise WindowError(f"{self.path}: a supply shape without points: {line.strip()}")
        words = line.split()
        grow = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        tail = line[line.rfind(")") + 1:].split()
        if tail:
            if tail[0] not in self.via_reach:
                raise WindowError(f"{self.path}: supply via {tail[0]} is not defined")
            grow = max(grow, self.via_reach[tail[0]])
            if "DO" in tail:
                count_x, count_y, step_x, step_y = [int(value) for value in tail[tail.index("DO") + 1:]
                                                    if value.lstrip("-").isdigit()][:4]
                points.append((points[-1][0] + (count_x - 1) * step_x, points[-1][1] + (count_y - 1) * step_y))
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)

    def _nets(self, parts):
        """Each signal net as its name, connections, properties and wiring, and the boxes of its wiring."""
        self.nets, self.net_index = [], {}
        self.nets_of_component = [[] for _ in self.components]
        boxes, owners = [], []
        for number, part in enumerate(parts):
            name, rest = (re.split(r"\s+", part, maxsplit=1) + [""])[:2]
            split = re.search(r"(?:^|\s)\+\s", rest)
            head = rest[:split.start()] if split else rest
            tail = rest[split.start():] if split else ""
            routing = ROUTING.search(tail)
            properties, wiring = (tail[:routing.start()], tail[routing.start():]) if routing else (tail, "")
            connections = CONNECTION.findall(head)
            self.nets.append((name, connections, properties.rstrip(), wiring.rstrip()))
            self.net_index[name] = number
            found = self._wire_boxes(name, wiring)
            boxes += found
            owners += [number] * len(found)
            for component, _ in connections:
                if component != "PIN":
                    index = self.component_index.get(component)
                    if index is None:
                        raise WindowError(f"{self.path}: net {name} connects unknown cell {component}")
                    self.nets_of_component[index].append(number)
        self.wire_boxes = np.array(boxes, np.int64).reshape(-1, 4)
        self.wire_net = np.array(owners, np.int64)

    def _wire_boxes(self, name, wiring):
        """Boxes that hold a signal net's wiring in dbu: one for each wire segment, grown by the widest wire or its
        extension, one for each via, grown by the via's reach, and one for each patch."""
        boxes = []
        grow = self.wire_reach
        for path in PATHS.split(wiring)[1:]:
            # the two forms of nearly every path
            found = SEGMENT.match(path)
            if found:
                x, y = int(found[1]), int(found[2])
                x1 = x if found[3] == "*" else int(found[3])
                y1 = y if found[4] == "*" else int(found[4])
                boxes.append((min(x, x1) - grow, min(y, y1) - grow, max(x, x1) + grow, max(y, y1) + grow))
                continue
            found = VIA.match(path)
            if found and found[3] in self.via_reach:
                x, y, reach = int(found[1]), int(found[2]), self.via_reach[found[3]]
                boxes.append((x - reach, y - reach, x + reach, y + reach))
                continue
            tokens = TOKEN.findall(path)
            last, jump, at = None, True, 1
            while at < len(tokens):
                token = tokens[at]
                if token.startswith("("):
                    values = token[1:-1].split()
                    if len(values) < 2 or (last is None and "*" in values[:2]):
                        raise WindowError(f"{self.path}: cannot read the wiring of {name} at {token}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    grow = max(self.wire_reach, int(values[2]) if len(values) > 2 else 0)
                    start = (x, y) if jump else last
                    boxes.append((min(x, start[0]) - grow, min(y, start[1]) - grow, max(x, start[0]) + grow,
                                  max(y, start[1]) + grow))
                    last, jump = (x, y), False
                elif token == "RECT":
                    values = tokens[at + 1][1:-1].split() if at + 1 < len(tokens) else []
                    if last is None or len(values) != 4:
                        raise WindowError(f"{self.path}: cannot read a patch of {name}")
                    dx0, dy0, dx1, dy1 = map(int, values)
                    boxes.append((last[0] + min(dx0, dx1), last[1] + min(dy0, dy1), last[0] + max(dx0, dx1),
                                  last[1] + max(dy0, dy1)))
                    at += 1
                elif token == "VIRTUAL":
                    jump = True
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    at += 1
                elif token == "+":
                    break
                elif token != "TAPER" and token not in ORIENTS:
                    if token not in self.via_reach:
                        raise WindowError(f"{self.path}: via {token} of net {name} is not defined")
                    if last is None:
                        raise WindowError(f"{self.path}: via {token} of net {name} has no point")
                    grow = self.via_reach[token]
                    boxes.append((last[0] - grow, last[1] - grow, last[0] + grow, last[1] + grow))
                at += 1
        return boxes

    # queries

    def wired(self, area):
        """The signal nets whose wiring meets area (dbu), as the boxes of their segments, vias and patches find them."""
        boxes = self.wire_boxes
        hit = ((boxes[:, 0] <= area[2]) & (area[0] <= boxes[:, 2]) & (boxes[:, 1] <= area[3]) & (area[1] <= boxes[:, 3]))
        return {self.nets[number][0] for number in np.unique(self.wire_net[hit]).tolist()}

    def pin_net(self, word):
        """The net of an instance pin named INSTANCE/PIN, or None."""
        if self._pin_nets is None:
            self._pin_nets = {f"{component}/{pin}".replace("\\", ""): name
                              for name, connections, _, _ in self.nets for component, pin in connections
                              if component != "PIN"}
        return self._pin_nets.get(word.replace("\\", "").rstrip(".,;:)"))

    # writing

    def write(self, path, area, whole=(), cells_of=()):
        """Write the DEF of the window area (dbu) to path; returns its counts of cells, nets and supply shapes.

        whole names the nets kept with their wiring, and cells_of the nets whose cells are all kept.
        """
        missing = sorted({net for net in [*whole, *cells_of] if net not in self.net_index})
        if missing:
            raise WindowError(f"{self.path}: no net {', '.join(missing[:5])}")

        def reaching(box):
            return box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]

        boxes = self.component_boxes
        kept = set(np.flatnonzero((boxes[:, 0] <= area[2]) & (area[0] <= boxes[:, 2]) & (boxes[:, 1] <= area[3])
                                  & (area[1] <= boxes[:, 3])).tolist())
        for net in cells_of:
            kept.update(self.component_index[component] for component, _ in self.nets[self.net_index[net]][1]
                        if component != "PIN")
        keep = sorted(kept)
        names = {self.components[index].split(None, 1)[0] for index in keep}
        whole = set(whole)
        chosen = whole | set(cells_of)
        for index in keep:
            chosen.update(self.nets[number][0] for number in self.nets_of_component[index])
        counts = {"cells": len(keep), "nets": 0, "supply_shapes": 0}

        out = []
        for kind, item in self.layout:
            if kind == "text":
                out.append(item)
                continue
            if item in VERBATIM:
                head, body = self.sections[item]
                out.append(head + body + f"END {item}")
            elif item == "COMPONENTS":
                out.append(f"COMPONENTS {len(keep)} ;\n" + "".join(f"    - {self.components[index]} ;\n" for index in keep)
                           + "END COMPONENTS")
            elif item == "PINS":
                rows = []
                for head, ports in self.pins:
                    text = head.rstrip() + "".join("\n" + port.rstrip() for port, box in ports if reaching(box))
                    rows.append(f"    - {text} ;\n")
                out.append(f"PINS {len(rows)} ;\n" + "".join(rows) + "END PINS")
            elif item == "BLOCKAGES":
                rows = [f"    - {part} ;\n" for part, box, owner in self.blockages
                        if reaching(box) and (owner is None or owner in names)]
                out.append(f"BLOCKAGES {len(rows)} ;\n" + "".join(rows) + "END BLOCKAGES")
            elif item == "SPECIALNETS":
                rows = []
                for head, properties, groups in self.special:
                    lines = [self._connections(head, names)] + properties
                    for keyword, shapes in groups:
                        chosen_shapes = [line for line, box in shapes if reaching(box)]
                        counts["supply_shapes"] += len(chosen_shapes)
                        lines += [("      + " + keyword if number == 0 else "      NEW") + line
                                  for number, line in enumerate(chosen_shapes)]
                    rows.append("    - " + "\n".join(lines) + " ;\n")
                out.append(f"SPECIALNETS {len(rows)} ;\n" + "".join(rows) + "END SPECIALNETS")
            elif item == "NETS":
                rows = []
                for name, connections, properties, wiring in self.nets:
                    if name not in chosen:
                        continue
                    text = " ".join(f"( {component} {pin} )" for component, pin in connections
                                    if component == "PIN" or component in names)
                    routed = f"\n      {wiring}" if name in whole and wiring else ""
                    rows.append(f"    - {name} {text}{properties}{routed} ;\n")
                counts["nets"] = len(rows)
                out.append(f"NETS {len(rows)} ;\n" + "".join(rows) + "END NETS")
        out.append("END DESIGN\n")
        Path(path).write_text("".join(out))
        return counts

    @staticmethod
    def _connections(head, names):
        """A supply net's first lines with its connections to dropped cells left out."""
        return CONNECTION.sub(lambda match: match.group(0) if match.group(1) in ("*", "PIN") or match.group(1) in names
                              else "", "\n".join(head))
