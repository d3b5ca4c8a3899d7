import pytest

from pdnaugment.driver import _pads_inside
from pdnaugment.model import Candidate, Strap, Via
from pdnaugment.vias import ViaDef

NET = "VDD"

# An M5 strap 120 nm wide and 4.32 um long, in nm (the kit's database unit).
STRAP = (-60, 0, 60, 4320)

# tie arrays
V3_DOWN = ViaDef("V3", "M3", "M4", (24, 24), (34, 34), 1, 1, (0, 11), (11, 0), 1)
V4_DOWN = ViaDef("V4", "M4", "M5", (120, 24), (34, 34), 1, 1, (300, 0), (0, 11), 1)
V5_UP = ViaDef("V5", "M5", "M6", (120, 24), (34, 34), 1, 1, (0, 11), (11, 0), 1)
V5_LONG = ViaDef("V5", "M5", "M6", (120, 24), (34, 34), 1, 1, (0, 38), (11, 0), 1)
V5_NARROW = ViaDef("V5", "M5", "M6", (96, 24), (34, 34), 1, 1, (0, 11), (11, 0), 1)
V5_WIDE = ViaDef("V5", "M5", "M6", (120, 24), (34, 34), 1, 1, (11, 11), (11, 0), 1)
V6_UP = ViaDef("V6", "M6", "M7", (120, 32), (46, 46), 1, 1, (11, 0), (0, 11), 1)


def via(definition, at):
    return Via(NET, definition.name, at, definition.bottom, definition.top, definition.cuts)


def candidate(ties, strap=STRAP):
    """A candidate on one M5 strap; ties is a list of (point, [ViaDef, ...]), each point a stack."""
    vias, records = [], {}
    for at, definitions in ties:
        for definition in definitions:
            vias.append(via(definition, at))
            records[definition.name] = definition.record()
    return Candidate("test", NET, [Strap(NET, "M5", strap)], vias, list(records.values()),
                     tie_points=[at for at, _ in ties])


def points(result):
    return sorted({tuple(one.at) for one in result.vias})


# pad past a strap end

@pytest.mark.parametrize("end", ["top end, V5 pad below", "bottom end, V4 pad above"])
def test_pad_past_strap_end_drops_its_stack(end):
    if end.startswith("top"):
        # V5_LONG's M5 pad reaches 50 nm from the tie, 30 nm past the strap
        outside = ((0, 4300), [V5_LONG, V6_UP])
    else:
        # V4_DOWN's M5 pad reaches 23 nm from the tie, 3 nm past the strap
        outside = ((0, 20), [V3_DOWN, V4_DOWN])
    kept = [((0, 600), [V5_UP]), ((0, 2160), [V4_DOWN])]
    tested = candidate([kept[0], outside, kept[1]])
    wanted = [via(definition, at) for at, definitions in kept for definition in definitions]

    result = _pads_inside(tested)

    assert result is not None
    assert result.vias == wanted
    assert points(result) == [(0, 600), (0, 2160)]


# pads that stay

def test_pads_inside_and_pads_off_the_strap_layers_are_kept():
    ties = [
        ((0, 23), [V4_DOWN]),  # M5 pad flush with the strap's bottom end
        ((0, 600), [V5_NARROW]),  # M5 pad strictly inside
        ((0, 2160), [V5_UP, V6_UP]),  # M6 and M7 pads wider than the strap, on layers with no strap here
        ((0, 4297), [V5_UP]),  # M5 pad flush with the strap's top end
    ]
    tested = candidate(ties)
    before = list(tested.vias)

    result = _pads_inside(tested)

    assert result is not None
    assert result.vias == before
    # V4_DOWN's M4 pad runs 300 nm past the strap on each side
    assert V4_DOWN.metal((0, 23), "bottom")[0] < STRAP[0]


# fewer than two ties

@pytest.mark.parametrize("ties", [
    [((0, 600), [V5_UP, V6_UP]), ((0, 4300), [V5_LONG])],
    [((0, 20), [V4_DOWN]), ((0, 4300), [V5_LONG, V6_UP])],
], ids=["stack of two left at one point", "both ends out"])
def test_fewer_than_two_ties_left_discards_the_candidate(ties):
    assert _pads_inside(candidate(ties)) is None


# pad wider than the strap

@pytest.mark.parametrize("shift", [0, -10, 10], ids=["both sides", "left side", "right side"])
def test_pad_wider_than_strap_is_dropped(shift):
    ties = [((0, 600), [V5_UP]), ((shift, 2160), [V5_WIDE if shift == 0 else V5_UP]), ((0, 3600), [V4_DOWN])]
    tested = candidate(ties)

    result = _pads_inside(tested)

    assert result is not None
    assert points(result) == [(0, 600), (0, 3600)]
