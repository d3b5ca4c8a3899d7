import json

import numpy as np
import pytest

from pdnaugment.occupancy import Occupancy
from pdnaugment.snapshot import Snapshot

# Figures of the kit's technology LEF (asap7_tech_1x_201209.lef) in nm: direction, track pitch, minimum width,
# minimum spacing, spacing table (width threshold, spacing) at parallel run 0, width table, end-to-end spacing
# (LEF58_SPACING ENDTOEND) and corner spacing (LEF58_CORNERSPACING).
LEF = {
    "M1": ("V", 36, 18, 18, [(0, 18)], [], 31, 20),
    "M2": ("H", 36, 18, 18, [(0, 18)], [18, 90, 162, 234, 306, 378], 31, 20),
    "M3": ("V", 36, 18, 18, [(0, 18)], [18, 90, 162, 234, 306, 378], 31, 20),
    "M4": ("H", 48, 24, 24, [(0, 24), (25, 72)], [24, 120, 216, 312, 408], 40, 40),
    "M5": ("V", 48, 24, 24, [(0, 24), (25, 72)], [24, 120, 216, 312, 408, 504, 600, 696, 792, 888, 984], 40, 40),
    "M6": ("H", 64, 32, 32, [(0, 32), (33, 72)], [32, 160, 288, 416, 544], 40, 40),
    "M7": ("V", 64, 32, 30, [(0, 32), (33, 72)], [32, 160, 288, 416, 544], 40, 40),
}
# the specification's strap widths (nm) for each layer, all spanning an odd number of tracks
SPEC_WIDTHS = {"M3": [18, 90, 162, 234], "M4": [24, 120, 216], "M5": [24, 120, 216], "M6": [32, 160, 288],
               "M7": [32, 160, 288]}

SIZE = 20000
VDD, VSS, SIGNAL, CLOCK = 0, 1, 2, 3


def layer_entry(name, level):
    direction, pitch, width, spacing, table, widths, end_to_end, corner = LEF[name]
    return {"name": name, "level": level, "direction": direction, "pitch": pitch, "width": width, "offset": 0,
            "min_spacing": spacing,
            "spacing_table": {"widths": [row[0] for row in table], "spacings": [row[1] for row in table]},
            "width_table": widths,
            "eol": {"spacing": spacing, "width": 25, "within": 40, "end_to_end": end_to_end, "parallel_edge": None},
            "eol_keepout": None, "corner_spacing": {"spacing": corner, "within": 48}, "min_area": 0,
            "ohms_per_square": 0.5, "tracks": {"origin": 0, "step": pitch, "count": SIZE // pitch + 1}}


def snapshot(shapes):
    """A 20 um block with the LEF's layers, the given shapes (net, level, x0, y0, x1, y1, kind) and no feed."""
    info = {
        "dbu": 1000, "die": [0, 0, SIZE, SIZE], "core": [0, 0, SIZE, SIZE],
        "layers": [layer_entry(name, level) for level, name in enumerate(LEF, 1)],
        "cuts": [{"name": f"V{level}", "level": level, "below": f"M{level}", "above": f"M{level + 1}",
                  "ohms_per_cut": 10.0, "width": 18, "length": 18, "spacing": 18,
                  "enclosure_below": [[0, 0]], "enclosure_above": [[0, 0]], "classes": []} for level in range(1, 7)],
        "vias": [],
        "nets": [{"id": VDD, "name": "VDD", "type": "POWER", "dont_touch": False, "protected": False},
                 {"id": VSS, "name": "VSS", "type": "GROUND", "dont_touch": False, "protected": False},
                 {"id": SIGNAL, "name": "data", "type": "SIGNAL", "dont_touch": False, "protected": False},
                 {"id": CLOCK, "name": "clk", "type": "CLOCK", "dont_touch": False, "protected": True}],
        "macros": [], "pins": [], "feed": {},
    }
    arrays = {"shapes": np.array(shapes, np.int64).reshape(-1, 7), "cut_shapes": np.zeros((0, 6), np.int64),
              "supply_vias": np.zeros((0, 6), np.int64), "inst_name": np.array([], str),
              "inst_box": np.zeros((0, 4), np.int64), "inst_macro": np.zeros(0, bool), "inst_master": np.array([], str)}
    return Snapshot(info, arrays)


def vertical(x, width, y0, y1):
    return (x - width // 2, y0, x + width // 2, y1)


# M5 tracks lie at 48 nm steps; the signal wire is on track 100 (x = 4.8 um), from y = 5 to 15 um.
WIRE_TRACK, WIRE = 100, vertical(4800, 24, 5000, 15000)
# a VSS stock strap (0.12 um) on track 200
STOCK_TRACK, STOCK = 200, vertical(9600, 120, 0, SIZE)


@pytest.fixture
def occupancy():
    shapes = [(SIGNAL, 5, *WIRE, 0), (VSS, 5, *STOCK, 1)]
    return Occupancy(snapshot(shapes), protect=(), guard_um=0.1, keep_clear_over_pins=False)


def legal(occupancy, box, net=VDD, level=5):
    return bool(occupancy.check(level, [box], net).ok[0])


def track_x(track):
    return 48 * track


@pytest.mark.parametrize("layer", sorted(SPEC_WIDTHS))
def test_strap_widths_come_from_the_width_table_with_odd_tracks(layer):
    found = snapshot([]).layer(layer).strap_widths()
    direction, pitch, width, *_ = LEF[layer]
    widths = LEF[layer][5]
    for value in found:
        assert value in widths, f"{layer} width {value} is not in the LEF's width table"
        assert (value - width) % pitch == 0 and ((value - width) // pitch) % 2 == 0, \
            f"{layer} width {value} does not span an odd number of tracks"
    assert set(SPEC_WIDTHS[layer]) <= set(found)


def test_two_track_strap_is_not_a_width():
    # 0.072 um spans two M5 tracks and is not in the width table
    assert 72 not in snapshot([]).layer("M5").strap_widths()
    assert 48 not in snapshot([]).layer("M5").strap_widths()


# Side by side with the wire: a 0.12 um strap centred two tracks over leaves 96 - 60 - 12 = 24 nm, where the
# spacing table asks 72 nm beside any shape wider than 0.025 um; three tracks over leaves exactly 72 nm.
@pytest.mark.parametrize("offset, expected", [(2, False), (3, True), (-2, False), (-3, True)])
def test_wide_strap_beside_a_wire_keeps_the_wide_spacing(occupancy, offset, expected):
    box = vertical(track_x(WIRE_TRACK + offset), 120, 6000, 9000)
    assert legal(occupancy, box) == expected


@pytest.mark.parametrize("offset, expected", [(1, True), (-1, True), (0, False)])
def test_narrow_strap_beside_a_wire_keeps_the_minimum_spacing(occupancy, offset, expected):
    # 48 - 12 - 12 = 24 nm, the minimum spacing of two narrow shapes
    box = vertical(track_x(WIRE_TRACK + offset), 24, 6000, 9000)
    assert legal(occupancy, box) == expected


@pytest.mark.parametrize("offset, expected", [(2, False), (3, True), (-2, False), (-3, True)])
def test_narrow_strap_beside_a_wide_strap_keeps_the_wide_spacing(occupancy, offset, expected):
    # the rule of the wider shape binds: 96 - 60 - 12 = 24 nm is short of 72, 144 - 72 = 72 nm is enough
    box = vertical(track_x(STOCK_TRACK + offset), 24, 6000, 9000)
    assert legal(occupancy, box) == expected


@pytest.mark.parametrize("layer, width, pitch", [("M4", 120, 48), ("M6", 160, 64), ("M7", 288, 64)])
def test_wide_strap_keeps_a_free_track_each_side_on_other_layers(layer, width, pitch):
    level = int(layer[1])
    horizontal = LEF[layer][0] == "H"
    narrow = LEF[layer][2]
    wire_track = 50

    def box(track, strap_width, low, high):
        centre = track * pitch
        half = strap_width // 2
        return (low, centre - half, high, centre + half) if horizontal else (centre - half, low, centre + half, high)

    occupancy = Occupancy(snapshot([(SIGNAL, level, *box(wire_track, narrow, 5000, 15000), 0)]), keep_clear_over_pins=False)
    # the nearest track whose strap edge is 72 nm or more from the wire's edge
    half = width // 2
    clear = next(step for step in range(1, 10) if step * pitch - half - narrow // 2 >= 72)
    for step in range(1, clear):
        assert not bool(occupancy.check(level, [box(wire_track + step, width, 6000, 9000)], VDD).ok[0]), step
    assert bool(occupancy.check(level, [box(wire_track + clear, width, 6000, 9000)], VDD).ok[0])


def test_free_runs_leave_a_track_each_side_of_a_wide_strap(occupancy):
    tracks, low, high = occupancy.free_runs(5, 120, VDD)
    for track in range(WIRE_TRACK - 2, WIRE_TRACK + 3):
        mine = (tracks == track) & (low < WIRE[3]) & (high > WIRE[1])
        assert not mine.any(), f"a 0.12 um strap on track {track} may run beside the wire"
    for track in (WIRE_TRACK - 3, WIRE_TRACK + 3):
        covers = (tracks == track) & (low <= WIRE[1]) & (high >= WIRE[3])
        assert covers.any(), f"track {track} should be free beside the wire"


def test_free_runs_keep_end_to_end_spacing_in_line(occupancy):
    tracks, low, high = occupancy.free_runs(5, 24, VDD)
    mine = tracks == WIRE_TRACK
    assert mine.any()
    assert not ((low[mine] < WIRE[3] + 40) & (high[mine] > WIRE[1] - 40)).any(), \
        "a run on the wire's own track comes within the 40 nm end-to-end spacing"
    assert (high[mine] <= WIRE[1] - 40).any() and (low[mine] >= WIRE[3] + 40).any()


# In line on the wire's own track: two line ends need the LEF's 40 nm end-to-end spacing (deck M5.S.2), and a
# wide strap's end keeps 72 nm, the spacing table at parallel run 0.
@pytest.mark.parametrize("width, end, expected", [(24, 4961, False), (24, 4960, True), (120, 4929, False),
                                                  (120, 4928, True)])
def test_strap_end_in_line_with_a_wire(occupancy, width, end, expected):
    box = vertical(track_x(WIRE_TRACK), width, 1000, end)
    assert legal(occupancy, box) == expected


# Diagonal to the wire's end: a narrow strap one track over whose end stops 10 nm short of the wire's end is
# 26 nm corner to corner, under the 40 nm corner and tip-to-tip spacing (deck M5.S.3); 100 nm short is clear.
# A wide strap two tracks over (24 nm across) needs 72 nm Euclidean, as the LEF measures clearance.
@pytest.mark.parametrize("offset, width, gap, expected", [(1, 24, 10, False), (1, 24, 100, True),
                                                         (2, 120, 50, False), (2, 120, 100, True)])
def test_strap_end_diagonal_to_a_wire(occupancy, offset, width, gap, expected):
    box = vertical(track_x(WIRE_TRACK + offset), width, 1000, WIRE[1] - gap)
    assert legal(occupancy, box) == expected


def test_protected_wire_is_kept_at_the_guard():
    # a clock wire on M5 track 100; the 0.1 um guard from its edge leaves tracks 101 and 102 blocked
    clock = vertical(4800, 24, 5000, 15000)
    occupancy = Occupancy(snapshot([(CLOCK, 5, *clock, 0)]), guard_um=0.1, keep_clear_over_pins=False)
    for offset, expected in ((1, False), (2, False), (3, True)):
        box = vertical(track_x(100 + offset), 24, 6000, 9000)
        assert bool(occupancy.check(5, [box], VDD).ok[0]) == expected, offset


def test_snapshot_of_the_kit_has_the_lef_figures(gcd_snapshot):
    shot = Snapshot.load(gcd_snapshot)
    for name, (direction, pitch, width, spacing, table, widths, end_to_end, _) in LEF.items():
        if name == "M1":
            continue
        layer = shot.layer(name)
        assert layer.direction == direction, name
        assert layer.width == width, name
        assert list(layer.width_table) == widths, name
        # a minimum-width wire gets the first row, every wider width-table value the last
        assert int(layer.spacing(width)) == table[0][1], name
        for wide in widths[1:]:
            assert int(layer.spacing(wide)) == table[-1][1], (name, wide)
        assert layer.end_to_end == max(end_to_end, spacing), name
        assert layer.track_pitch == pitch, name


def in_zone(zones, track, value, closed_low):
    tracks, low, high = zones
    mine = tracks == track
    if closed_low:
        return bool(((low[mine] <= value) & (value < high[mine])).any())
    return bool(((low[mine] < value) & (value <= high[mine])).any())


def test_end_zones_keep_strap_ends_off_the_corner_of_a_wire(occupancy):
    # A narrow strap one track over keeps the 24 nm side spacing, but an end of it 10 nm short of the wire's end
    # is 26 nm corner to corner, under the 40 nm corner spacing; 100 nm short is clear.
    low_ends, high_ends = occupancy.end_zones(5, 24, VDD)
    for track in (WIRE_TRACK - 1, WIRE_TRACK + 1):
        assert in_zone(high_ends, track, WIRE[1] - 10, closed_low=False)
        assert not in_zone(high_ends, track, WIRE[1] - 100, closed_low=False)
        assert in_zone(low_ends, track, WIRE[3] + 10, closed_low=True)
        assert not in_zone(low_ends, track, WIRE[3] + 100, closed_low=True)
