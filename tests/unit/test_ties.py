import itertools
import math

import pytest

from pdnaugment.snapshot import Snapshot
from pdnaugment.vias import ViaBuilder

# Strap widths in nm: the stock grid's (M2 rails 0.018, M5 0.12, M6 0.288) and the specification's added widths.
WIDTHS = {2: [18], 3: [18, 90, 162, 234], 4: [24, 120, 216], 5: [24, 120, 216], 6: [32, 160, 288],
          7: [32, 160, 288]}
HORIZONTAL = {2: True, 3: False, 4: True, 5: False, 6: True, 7: False}

# Cut rules in nm, from the technology LEF and the kit's KLayout deck:
#   cut classes (short side, long side) of LEF58_CUTCLASS; V2 has none, only its 18 nm width;
#   spacing between aligned cuts (V2 SPACING 0.018, LEF58_SPACINGTABLE DEFAULT 0.034 on V3 to V6, deck V6.S 45);
#   spacing between cuts that are not aligned (deck V2.S.3 30 nm corner to corner, otherwise as aligned).
CLASSES = {
    2: None,
    3: {(18, 24), (18, 120), (18, 216)},
    4: {(24, 24), (24, 120), (24, 216), (24, 312), (24, 408)},
    5: {(24, 32), (24, 160), (24, 288), (24, 416), (24, 544)},
    6: {(32, 32), (32, 160), (32, 288), (32, 416), (32, 544)},
}
ALIGNED = {2: 18, 3: 34, 4: 34, 5: 34, 6: 45}
CORNER = {2: 30, 3: 34, 4: 34, 5: 34, 6: 45}
LENGTH = 4000


@pytest.fixture(scope="module")
def builder(gcd_snapshot):
    return ViaBuilder(Snapshot.load(gcd_snapshot))


def strap(level, width):
    """A long strap of this level through the origin."""
    half = width // 2
    return (-LENGTH, -half, LENGTH, half) if HORIZONTAL[level] else (-half, -LENGTH, half, LENGTH)


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def check_cuts(cut_level, cuts, lower, upper):
    """Every rule of the cut layer between the metal boxes lower and upper; returns a list of faults."""
    faults = []
    top = cut_level + 1
    for box in cuts:
        width, height = box[2] - box[0], box[3] - box[1]
        if not inside(box, lower) or not inside(box, upper):
            faults.append(f"cut {box} is not inside both metals {lower} {upper}")
        # The deck (V*.M*.AUX.2) asks the cut to be as wide as the upper metal across it, and flags a cut that
        # touches neither of the upper metal's long edges (any edge of it for V2). The judge counts these
        # markers with the stock ones, and the specification allows no more markers than the start.
        across = (box[1], box[3]) if HORIZONTAL[top] else (box[0], box[2])
        metal = (upper[1], upper[3]) if HORIZONTAL[top] else (upper[0], upper[2])
        touches = across[0] == metal[0] or across[1] == metal[1]
        if cut_level == 2:
            touches = touches or box[0] == upper[0] or box[2] == upper[2] or box[1] == upper[1] or box[3] == upper[3]
        if not touches:
            faults.append(f"cut {box} touches no long edge of the upper metal {upper}")
        shape = (min(width, height), max(width, height))
        if CLASSES[cut_level] is None:
            if shape[0] != 18:
                faults.append(f"V2 cut {box} is not 18 nm wide")
        elif shape not in CLASSES[cut_level]:
            faults.append(f"cut {box} is no cut class of V{cut_level}")
    for first, second in itertools.combinations(cuts, 2):
        dx = max(second[0] - first[2], first[0] - second[2], 0)
        dy = max(second[1] - first[3], first[1] - second[3], 0)
        overlap = first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
        if overlap:
            faults.append(f"cuts {first} and {second} overlap")
        elif dx == 0 or dy == 0:
            if max(dx, dy) < ALIGNED[cut_level]:
                faults.append(f"cuts {first} and {second} are {max(dx, dy)} nm apart")
        elif math.hypot(dx, dy) < CORNER[cut_level]:
            faults.append(f"cuts {first} and {second} are {math.hypot(dx, dy):.1f} nm apart corner to corner")
    return faults


PAIRS = [(bottom, low, high) for bottom in range(2, 7)
         for low, high in itertools.product(WIDTHS[bottom], WIDTHS[bottom + 1])]


@pytest.mark.parametrize("bottom, bottom_width, top_width", PAIRS,
                         ids=[f"M{b}_{lw}-M{b + 1}_{hw}" for b, lw, hw in PAIRS])
def test_tie_at_every_crossing_of_strap_widths(builder, bottom, bottom_width, top_width):
    top = bottom + 1
    lower, upper = strap(bottom, bottom_width), strap(top, top_width)
    x_extent = upper[2] - upper[0] if HORIZONTAL[bottom] else lower[2] - lower[0]
    y_extent = lower[3] - lower[1] if HORIZONTAL[bottom] else upper[3] - upper[1]
    via = builder.tie(bottom, x_extent, y_extent, HORIZONTAL[bottom], bottom_width, top_width)
    assert via is not None, f"no tie between M{bottom} {bottom_width} nm and M{top} {top_width} nm"
    assert via.cut == f"V{bottom}" and via.bottom == f"M{bottom}" and via.top == f"M{top}"
    cuts = via.cut_boxes((0, 0))
    assert len(cuts) >= 1 and via.cuts >= len(cuts)
    faults = check_cuts(bottom, cuts, lower, upper)
    # the via's own metal adds nothing outside the two straps
    if not inside(via.metal((0, 0), "bottom"), lower):
        faults.append(f"bottom metal {via.metal((0, 0), 'bottom')} leaves the strap {lower}")
    if not inside(via.metal((0, 0), "top"), upper):
        faults.append(f"top metal {via.metal((0, 0), 'top')} leaves the strap {upper}")
    assert not faults, "\n".join(faults)


def test_narrow_m6_strap_ties_to_a_stock_m5_strap(builder):
    # the generate rule M6_M5 fits only 24 nm M5, so this tie needs the V5 cut class
    via = builder.tie(5, 120, 32, False, 120, 32)
    assert via is not None
    assert not check_cuts(5, via.cut_boxes((0, 0)), strap(5, 120), strap(6, 32))


@pytest.mark.parametrize("top_level, width", [(5, 120), (5, 24), (5, 216), (7, 32), (7, 160), (3, 234)])
def test_stack_to_the_rails_keeps_every_cut_rule(builder, top_level, width):
    built = builder.stack(top_level, 2, width, 18)
    assert built is not None, f"no stack from a {width} nm M{top_level} strap to the M2 rail"
    vias, pads = built
    assert [via.cut for via in vias] == [f"V{level}" for level in range(2, top_level)]
    metal = {2: strap(2, 18), top_level: strap(top_level, width)}
    for level, (x, y) in pads.items():
        metal[level] = (-x // 2, -y // 2, x // 2, y // 2)
        # a landing is a wire of its layer: its width across the layer's direction comes from the width table
        across = y if HORIZONTAL[level] else x
        table = {3: [18, 90, 162, 234, 306, 378], 4: [24, 120, 216, 312, 408], 5: [24, 120, 216, 312, 408],
                 6: [32, 160, 288, 416, 544]}[level]
        assert across in table, f"M{level} landing {x} x {y} nm is not a width of the width table"
        # and meets the LEF's minimum area (M3 0.000666 um2, M4 to M6 0.002 um2 or more)
        area = {3: 666, 4: 2000, 5: 2000, 6: 2188}[level]
        assert x * y >= area, f"M{level} landing {x} x {y} nm is under the minimum area"
    faults = []
    for via in vias:
        level = int(via.cut[1:])
        faults += check_cuts(level, via.cut_boxes((0, 0)), metal[level], metal[level + 1])
        for which, owner in (("bottom", level), ("top", level + 1)):
            if not inside(via.metal((0, 0), which), metal[owner]):
                faults.append(f"{via.cut} {which} metal {via.metal((0, 0), which)} leaves M{owner} {metal[owner]}")
    assert not faults, "\n".join(faults)
