"""Synthetic ASAP7-like snapshots for the numerical core's smoke tests."""

import numpy as np

from pdnaugment.model import Candidate, Strap, Via

# sheet ohms per square and ohms per cut of the kit, as the sign-off check uses them
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401}
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
PITCH = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
DIRECTION = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}

ROW = 270
RAIL = 18
GRID = 5400
M5_OFFSET, M5_WIDTH, M5_STEP = 300, 120, 192
M6_OFFSET, M6_WIDTH, M6_STEP = 513, 288, 384
VDD, VSS = 0, 1

VIA_DEFS = [
    {"name": "V1_rail", "bottom": ["M1", [-9, -9, 9, 9]], "top": ["M2", [-9, -9, 9, 9]], "cuts": [[-9, -9, 9, 9]]},
    {"name": "V2_stack", "bottom": ["M2", [-45, -9, 45, 9]], "top": ["M3", [-9, -30, 9, 30]],
     "cuts": [[-27, -9, -9, 9], [9, -9, 27, 9]]},
    {"name": "V3_stack", "bottom": ["M3", [-9, -30, 9, 30]], "top": ["M4", [-30, -9, 30, 9]],
     "cuts": [[-9, -27, 9, -9], [-9, 9, 9, 27]]},
    {"name": "V4_stack", "bottom": ["M4", [-30, -12, 30, 12]], "top": ["M5", [-60, -12, 60, 12]],
     "cuts": [[-27, -12, -3, 12], [3, -12, 27, 12]]},
    {"name": "V5_grid", "bottom": ["M5", [-60, -144, 60, 144]], "top": ["M6", [-60, -144, 60, 144]],
     "cuts": [[-48, -120, -24, -72], [24, -120, 48, -72], [-48, 72, -24, 120], [24, 72, 48, 120]]},
    {"name": "V4_macro", "bottom": ["M4", [-60, -48, 60, 48]], "top": ["M5", [-60, -48, 60, 48]],
     "cuts": [[-48, -36, -24, -12], [24, -36, 48, -12], [-48, 12, -24, 36], [24, 12, 48, 36]]},
    {"name": "V6_add", "bottom": ["M6", [-32, -144, 32, 144]], "top": ["M7", [-32, -144, 32, 144]],
     "cuts": [[-16, -100, 16, -68], [-16, 68, 16, 100]]},
]
VIA_CUTS = {definition["name"]: len(definition["cuts"]) for definition in VIA_DEFS}


def technology():
    layers = [{"name": name, "level": level + 1, "direction": DIRECTION[name], "pitch": PITCH[name],
               "width": 18, "offset": 0, "ohms_per_square": OHMS[name]} for level, name in enumerate(OHMS)]
    cuts = [{"name": name, "below": f"M{level + 1}", "above": f"M{level + 2}", "ohms_per_cut": CUT_OHMS[name]}
            for level, name in enumerate(CUT_OHMS)]
    return layers, cuts


def m5_x(net, column):
    return M5_OFFSET + column * GRID + (M5_STEP if net == VSS else 0)


def m6_y(net, row):
    return M6_OFFSET + row * GRID + (M6_STEP if net == VSS else 0)


def rail_net(row):
    return VSS if row % 2 == 0 else VDD


def block(width_um=30.0, height_um=30.0, bump_um=15.0, macros=(), seed=1, utilisation=0.65, stack_every=1,
          footprint_um=6.0):
    """(info, arrays) of a block with rails, M5/M6 straps, stacks, feed pins on M6 and placed cells.

    macros are (x0, y0, x1, y1) boxes in um with supply pins on M4. Stacks from M2 to M5 stand on every
    stack_every-th crossing of a strap with a rail of its net.
    """
    rng = np.random.default_rng(seed)
    dbu = 1000
    width, height = int(width_um * dbu), int(height_um * dbu)
    rows = height // ROW
    height = rows * ROW
    macro_boxes = [tuple(int(value * dbu) for value in box) for box in macros]
    halo = 2000

    def in_macro(x0, y0, x1, y1, grow=0):
        return any(x0 < mx1 + grow and mx0 - grow < x1 and y0 < my1 + grow and my0 - grow < y1
                   for mx0, my0, mx1, my1 in macro_boxes)

    shapes, vias = [], []

    # rails, cut around macros
    for row in range(rows + 1):
        y = row * ROW
        net = rail_net(row)
        pieces = [(0, width)]
        for mx0, my0, mx1, my1 in macro_boxes:
            if my0 - halo < y < my1 + halo:
                pieces = [piece for start, end in pieces
                          for piece in ((start, min(end, mx0 - halo)), (max(start, mx1 + halo), end)) if piece[1] > piece[0]]
        for start, end in pieces:
            for level in (1, 2):
                shapes.append([net, level, start, y - RAIL // 2, end, y + RAIL // 2, 1])

    # straps
    columns = width // GRID + 1
    lines = height // GRID + 1
    for net in (VDD, VSS):
        for column in range(columns):
            x = m5_x(net, column)
            if x + M5_WIDTH // 2 <= width:
                shapes.append([net, 5, x - M5_WIDTH // 2, 0, x + M5_WIDTH // 2, height, 1])
        for line in range(lines):
            y = m6_y(net, line)
            if y + M6_WIDTH // 2 <= height:
                shapes.append([net, 6, 0, y - M6_WIDTH // 2, width, y + M6_WIDTH // 2, 1])

    rail_pieces = {}
    for shape in shapes:
        if shape[1] == 2:
            rail_pieces.setdefault((shape[3] + shape[5]) // 2, []).append((shape[2], shape[4], shape[0]))

    # stacks on every rail piece, and grid vias
    for row in range(rows + 1):
        y = row * ROW
        net = rail_net(row)
        for start, end in sorted((start, end) for start, end, owner in rail_pieces.get(y, []) if owner == net):
            crossings = [column for column in range(columns)
                         if start <= m5_x(net, column) <= end and m5_x(net, column) + M5_WIDTH // 2 <= width]
            stacked = [column for column in crossings if (row // 2 + column) % stack_every == 0] or crossings[:1]
            for column in crossings:
                x = m5_x(net, column)
                vias.append([net, 1, x, y, 1, 0])
                if column in stacked:
                    vias += [[net, 2, x, y, 2, 1], [net, 3, x, y, 2, 2], [net, 4, x, y, 2, 3]]
                    shapes.append([net, 3, x - 9, y - 30, x + 9, y + 30, 2])
                    shapes.append([net, 4, x - 30, y - 12, x + 30, y + 12, 2])
    for net in (VDD, VSS):
        for column in range(columns):
            x = m5_x(net, column)
            if x + M5_WIDTH // 2 > width:
                continue
            for line in range(lines):
                y = m6_y(net, line)
                if y + M6_WIDTH // 2 <= height:
                    vias.append([net, 5, x, y, 4, 4])

    # macros with M4 supply pins tied up to M5
    inst_name, inst_box, inst_macro, inst_master = [], [], [], []
    for number, (mx0, my0, mx1, my1) in enumerate(macro_boxes):
        inst_name.append(f"mem{number}")
        inst_box.append([mx0, my0, mx1, my1])
        inst_macro.append(True)
        inst_master.append("fakeram7_64x32")
        y = my0 + 500
        stripe = 0
        while y + 500 < my1:
            net = VDD if stripe % 2 == 0 else VSS
            shapes.append([net, 4, mx0 + 200, y - 48, mx1 - 200, y + 48, 5])
            for column in range(columns):
                x = m5_x(net, column)
                if mx0 + 200 + 60 <= x <= mx1 - 200 - 60:
                    vias.append([net, 4, x, y, 4, 5])
            y += 1000
            stripe += 1
        shapes.append([-1, 4, mx0, my0, mx1, my1, 4])

    # cells
    for row in range(rows):
        y0 = row * ROW
        x = int(rng.integers(0, 200))
        while x < width - 600:
            cell = int(rng.integers(2, 10)) * 54
            if not in_macro(x, y0, x + cell, y0 + ROW, halo) and rng.random() < utilisation:
                inst_name.append(f"cell_{row}_{x}")
                inst_box.append([x, y0, x + cell, y0 + ROW])
                inst_macro.append(False)
                inst_master.append(f"INVx{cell // 54}_ASAP7_75t_R")
            x += cell

    # feed pins on M6 under the bump footprint
    pins, feed = [], {"VDD": [], "VSS": []}
    half = int(footprint_um * dbu / 2)
    bump = int(bump_um * dbu)
    for i in range(int(width // bump)):
        for j in range(int(height // bump)):
            cx, cy = bump // 2 + i * bump, bump // 2 + j * bump
            net = VDD if (i + j) % 2 == 0 else VSS
            for line in range(lines):
                y = m6_y(net, line)
                if cy - half <= y <= cy + half and y + M6_WIDTH // 2 <= height:
                    box = [max(cx - half, 0), y - M6_WIDTH // 2, min(cx + half, width), y + M6_WIDTH // 2]
                    name = "VDD" if net == VDD else "VSS"
                    pins.append({"net": name, "layer": "M6", "box": box})
                    feed[name].append({"layer": "M6", "box": box})
                    shapes.append([net, 6, *box, 3])

    layers, cuts = technology()
    info = {
        "dbu": dbu, "die": [0, 0, width, height], "core": [0, 0, width, height], "layers": layers, "cuts": cuts,
        "vias": VIA_DEFS,
        "nets": [{"id": VDD, "name": "VDD", "type": "POWER", "dont_touch": False, "protected": False},
                 {"id": VSS, "name": "VSS", "type": "GROUND", "dont_touch": False, "protected": False},
                 {"id": 2, "name": "n_fast", "type": "SIGNAL", "dont_touch": False, "protected": False},
                 {"id": 3, "name": "n_slow", "type": "SIGNAL", "dont_touch": False, "protected": False}],
        "macros": [{"name": f"mem{number}", "master": "fakeram7_64x32", "box": list(box),
                    "halo": [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo], "pin_layers": ["M4"]}
                   for number, box in enumerate(macro_boxes)],
        "pins": pins,
        "feed": feed,
    }
    arrays = {
        "shapes": np.array(shapes, np.int64).reshape(-1, 7),
        "supply_vias": np.array(vias, np.int64).reshape(-1, 6),
        "inst_name": np.array(inst_name),
        "inst_box": np.array(inst_box, np.int64).reshape(-1, 4),
        "inst_macro": np.array(inst_macro, bool),
        "inst_master": np.array(inst_master),
    }
    return info, arrays


def currents(arrays, seed=2, cell_amps=1.5e-6, macro_amps=1e-3, hot=None, hot_scale=4.0):
    """Per-instance current in amperes; cells inside the hot box (um) draw hot_scale times more."""
    rng = np.random.default_rng(seed)
    boxes = arrays["inst_box"]
    area = (boxes[:, 2] - boxes[:, 0]) / 54.0
    amps = cell_amps * area / 4.0 * rng.lognormal(0.0, 0.4, len(boxes))
    if hot is not None:
        x0, y0, x1, y1 = (value * 1000 for value in hot)
        centre_x, centre_y = (boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2
        amps[(centre_x >= x0) & (centre_x <= x1) & (centre_y >= y0) & (centre_y <= y1)] *= hot_scale
    amps[arrays["inst_macro"]] = macro_amps
    return amps


def strap_candidates(info, net="VDD", layer="M7", step=None, tie_layer="M6", neighbours=None):
    """M7 straps over the block, each tied by V6 to every M6 strap of its net that it crosses."""
    width, height = info["die"][2], info["die"][3]
    net_id = VDD if net == "VDD" else VSS
    step = step or GRID // 2
    candidates = []
    lines = [m6_y(net_id, line) for line in range(height // GRID + 1) if m6_y(net_id, line) + M6_WIDTH // 2 <= height]
    x = 1000
    number = 0
    while x < width - 500:
        straps = [Strap(net, layer, (x - 32, 0, x + 32, height))]
        vias = [Via(net, "V6_add", (x, y), tie_layer, layer, VIA_CUTS["V6_add"]) for y in lines]
        if len(vias) >= 2:
            candidates.append(Candidate(f"{net}_{layer}_{number}", net, straps, vias, tracks=3,
                                        neighbours=dict(neighbours or {}), region=(x - 32, 0, x + 32, height)))
            number += 1
        x += step
    return candidates


def stack_candidates(info, arrays, net="VDD", box_um=None):
    """Extra M2-to-M5 stacks on every strap crossing of a rail of the net that has none, inside box_um."""
    net_id = VDD if net == "VDD" else VSS
    existing = {(int(x), int(y)) for owner, level, x, y, _, _ in arrays["supply_vias"] if owner == net_id and level == 2}
    width, height = info["die"][2], info["die"][3]
    x0, y0, x1, y1 = (int(value * 1000) for value in box_um) if box_um else (0, 0, width, height)
    candidates = []
    for owner, level, x, y, _, _ in arrays["supply_vias"]:
        if owner != net_id or level != 1 or (int(x), int(y)) in existing:
            continue
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        vias = [Via(net, "V2_stack", (int(x), int(y)), "M2", "M3", 2), Via(net, "V3_stack", (int(x), int(y)), "M3", "M4", 2),
                Via(net, "V4_stack", (int(x), int(y)), "M4", "M5", 2)]
        candidates.append(Candidate(f"{net}_stack_{x}_{y}", net, [], vias, tracks=1,
                                    region=(int(x) - 60, int(y) - 60, int(x) + 60, int(y) + 60)))
    return candidates
