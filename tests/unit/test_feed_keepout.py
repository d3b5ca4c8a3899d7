from pdnaugment import candidates
from pdnaugment.occupancy import Occupancy
from test_occupancy import SIZE, VDD, VSS, snapshot, vertical

# A VDD feed pin on a 0.288 um M6 strap at y = 10 um, 3 um long: the level above lands its stack there on M7 and V6.
PIN = (8500, 9856, 11500, 10144)


def block():
    shapes = [(VDD, 6, 0, PIN[1], SIZE, PIN[3], 1), (VSS, 6, 0, 4856, SIZE, 5144, 1), (VSS, 6, 0, 14856, SIZE, 15144, 1)]
    found = snapshot(shapes)
    found.info["feed"] = {"VDD": {"layer": "M6", "boxes": [list(PIN)]}}
    found.feed = found.info["feed"]
    return found


def crosses(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def test_no_strap_of_the_other_net_crosses_m7_over_a_feed_pin():
    occupancy = Occupancy(block(), protect=(), guard_um=0.1, keep_clear_over_pins=True)
    assert not occupancy.check(7, [vertical(10000, 32, 4000, 16000)], VSS).ok[0]


def test_no_candidate_lands_on_m7_or_v6_over_a_feed_pin():
    found = candidates.generate(block(), layers=["M7"], keep_clear_over_pins=True)
    assert found, "the block offers M7 candidates away from the pin"
    for candidate in found:
        for strap in candidate.straps:
            assert not crosses(strap.box, PIN), f"{candidate.id} puts {strap.net} M7 over the feed pin"
        for via in candidate.vias:
            assert not (PIN[0] <= via.at[0] <= PIN[2] and PIN[1] <= via.at[1] <= PIN[3]), f"{candidate.id} cuts V6 into the pin"
