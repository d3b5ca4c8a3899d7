import shutil

import pytest

from conftest import BUILD, gcd_run, write_run
from pdnaugment import driver, runfile, timing
from pdnaugment.driver import _pads_inside
from pdnaugment.model import Candidate, Strap, Via
from pdnaugment.snapshot import Snapshot

NET = "VDD"


@pytest.fixture(scope="module")
def technology(gcd_snapshot):
    """The kit's technology vias as the snapshot gives them from the LEF."""
    vias = Snapshot.load(gcd_snapshot).vias
    names = {via["name"] for via in vias if via.get("tech")}
    assert {"VIA23", "VIA34", "VIA45", "VIA56", "VIA67"} <= names
    return vias


def tech_candidate(layer, strap, ties):
    """A candidate on one strap whose ties are technology vias only; ties is [(point, [(via, bottom, top)])]."""
    vias = [Via(NET, name, at, bottom, top, 1) for at, stack in ties for name, bottom, top in stack]
    return Candidate("tech", NET, [Strap(NET, layer, strap)], vias, [], tie_points=[at for at, _ in ties])


def points(result):
    return sorted({tuple(via.at) for via in result.vias})


VIA23 = ("VIA23", "M2", "M3")
VIA34 = ("VIA34", "M3", "M4")
VIA45 = ("VIA45", "M4", "M5")
VIA56 = ("VIA56", "M5", "M6")
VIA67 = ("VIA67", "M6", "M7")

# An M5 strap 24 nm wide and 4.32 um long, and an M3 strap 18 nm wide and 2 um long, in nm. The kit's VIA45 has a
# 24 by 46 nm M5 pad, VIA56 a 24 by 54 nm M5 pad, and VIA23 an 18 by 28 nm M3 pad.
M5_STRAP = (-12, 0, 12, 4320)
M3_STRAP = (-9, 0, 9, 2000)


# technology pads past a strap

@pytest.mark.parametrize("outside", [
    ((0, 4300), [VIA56, VIA67]),  # VIA56's M5 pad reaches 27 nm from the tie, 7 nm past the top end
    ((0, 20), [VIA34, VIA45]),  # VIA45's M5 pad reaches 23 nm from the tie, 3 nm past the bottom end
    ((10, 2160), [VIA45]),  # off the strap's centre, the M5 pad sticks out 10 nm at the side
], ids=["top end", "bottom end", "side"])
def test_technology_pad_past_an_m5_strap_drops_its_stack(technology, outside):
    # Mutations caught: _pads_inside that measures only the run's own via definitions, and one that checks only
    # the top pad of each via.
    kept = [((0, 600), [VIA45]), ((0, 3240), [VIA56, VIA67])]
    tested = tech_candidate("M5", M5_STRAP, [kept[0], outside, kept[1]])

    result = _pads_inside(tested, technology)

    assert result is not None
    assert points(result) == [(0, 600), (0, 3240)]
    assert [via.via for via in result.vias] == ["VIA45", "VIA56", "VIA67"]


def test_technology_pad_past_an_m3_strap_end_drops_its_stack(technology):
    # The kit's own case: VIA23 ties an M3 strap to the M2 rails, and its M3 pad reaches 14 nm from the tie.
    ties = [((0, 14), [VIA23]), ((0, 1000), [VIA23]), ((0, 1995), [VIA23])]
    tested = tech_candidate("M3", M3_STRAP, ties)

    result = _pads_inside(tested, technology)

    assert result is not None
    assert points(result) == [(0, 14), (0, 1000)]


def test_technology_pads_inside_and_off_the_strap_layer_are_kept(technology):
    # Mutation caught: _pads_inside that drops every stack of technology vias.
    ties = [
        ((0, 23), [VIA34, VIA45]),  # M5 pad flush with the bottom end; VIA34's pads lie on M3 and M4, no strap there
        ((0, 2160), [VIA56, VIA67]),  # VIA56's M6 pad is wider than the strap, on a layer with no strap
        ((0, 4293), [VIA56]),  # M5 pad flush with the top end
    ]
    tested = tech_candidate("M5", M5_STRAP, ties)
    before = list(tested.vias)

    result = _pads_inside(tested, technology)

    assert result is not None
    assert result.vias == before


def test_fewer_than_two_technology_ties_left_discards_the_candidate(technology):
    ties = [((0, 20), [VIA45]), ((0, 2160), [VIA56]), ((0, 4300), [VIA56])]
    assert _pads_inside(tech_candidate("M5", M5_STRAP, ties), technology) is None


# the input's own timing

@pytest.fixture(scope="module")
def input_timing(gcd):
    folder = BUILD / "unit" / "test_review_items"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    run = runfile.load(write_run(folder, gcd_run(gcd, folder)))
    _, timings, _ = driver._reference(run, folder / "work", driver._modes(run), driver.Log())
    return run.timing["guard_ns"], timings


def checks(timings):
    """{(mode, corner, kind): [(slack, pin)], worst first} over every check that has endpoints."""
    found = {}
    for (mode, corner), timed in timings.items():
        for (kind, pin), end in timed.endpoints.items():
            found.setdefault((mode, corner, kind), []).append((end.slack_ns, pin))
    return {key: sorted(ends) for key, ends in found.items()}


def test_worst_path_of_every_check_is_traced(input_timing):
    # Mutations caught: the driver timing its input without a trace per check, and a session that traces each
    # check under the guard over zero instead of over that check's own worst slack.
    guard, timings = input_timing
    found = checks(timings)
    assert {kind for _, _, kind in found} >= {"setup", "hold", "output_setup", "output_hold"}
    # gcd's hold check at the fast corner has its worst slack above the guard, which the trace under the guard
    # over zero left out
    assert any(kind == "hold" and ends[0][0] > guard for (_, _, kind), ends in found.items())
    missing = [(mode, corner, kind, ends[0][1]) for (mode, corner, kind), ends in found.items()
               if not timings[(mode, corner)].paths.get((timing.KINDS[kind], ends[0][1]))]
    assert missing == []


def test_every_endpoint_under_the_guard_over_its_checks_worst_is_traced(input_timing):
    guard, timings = input_timing
    missing = []
    for (mode, corner, kind), ends in checks(timings).items():
        bar = max(ends[0][0], 0.0) + guard
        for slack, pin in ends[:timing.REFERENCE_TRACE]:
            if slack < bar and not timings[(mode, corner)].paths.get((timing.KINDS[kind], pin)):
                missing.append((mode, corner, kind, pin, slack))
    assert missing == []


def test_nets_of_the_worst_paths_are_guarded_from_the_first_round(input_timing):
    # Mutation caught: a guard that leaves out the nets of the input's traced paths.
    guard, timings = input_timing
    guarded = set(driver._compared_nets(timings, guard))
    # Only the late checks guard their nets, since added metal only slows the data of hold and removal paths.
    late = 0
    for (mode, corner, kind), ends in checks(timings).items():
        if timing.KINDS[kind] != "max":
            continue
        late += 1
        nets = set(timings[(mode, corner)].paths.get((timing.KINDS[kind], ends[0][1]), ()))
        assert nets <= guarded, f"{mode} {corner} {kind}: {sorted(nets - guarded)[:5]} not guarded"
    assert late
