import numpy as np
import pytest

from pdnaugment import network, select, solver
from pdnaugment.model import Candidate, Strap, Via
from test_solver import technology_info

# One VDD rail (M2, 18 nm) fed at x = 1 um through a wide M3 strap, with three cells at its far end. Grid stubs
# on M3 stand on the rail at x = 20 and 36 um. A horizontal M4 strap from the feed strap to the far stub takes
# the current off 35 um of rail (1.56 kohm): 36 nm of M4 is 486 ohm, 216 nm is 81 ohm. By benefit over cost the
# narrow strap leads (one track against three), so a batch takes it and its wider siblings then conflict with it.
FEED_X, SHORT_X, FAR_X = 1000, 20000, 36000
TRACK, OTHER_TRACK = 1080, 3600
CELLS = {"c37": (37000, 8e-6), "c38": (38000, 8e-6), "c39": (39000, 8e-6)}
SCENARIOS = ["func-zero", "aux-zero"]
SLACK = {"sig": -1.0}


def geometry():
    shapes = [(0, 3, FEED_X - 117, -180, FEED_X + 117, 6009, 1), (0, 2, 0, -9, 40000, 9, 1)]
    vias = [(0, 2, FEED_X, 0, 1, -1)]
    for x in (SHORT_X, FAR_X):
        shapes.append((0, 3, x - 9, -9, x + 9, 5009, 1))
        vias.append((0, 2, x, 0, 1, -1))
    pins = [{"net": "VDD", "layer": "M3", "box": [FEED_X - 117, 5991, FEED_X + 117, 6009]}]
    # VSS is fed along its whole rail, so only VDD drops
    rail = [0, 261, 40000, 279]
    shapes.append((1, 2, *rail, 1))
    pins.append({"net": "VSS", "layer": "M2", "box": rail})
    info = technology_info()
    info.update({"die": [0, -1000, 40000, 7000], "core": [0, -1000, 40000, 7000],
                 "nets": [{"id": 0, "name": "VDD", "type": "POWER"}, {"id": 1, "name": "VSS", "type": "GROUND"}],
                 "pins": pins, "feed": {"VDD": [pins[0]], "VSS": pins[1:]}, "macros": []})
    arrays = {"shapes": np.array(shapes, np.int64), "supply_vias": np.array(vias, np.int64),
              "inst_name": np.array(list(CELLS)),
              "inst_box": np.array([[x - 54, 0, x + 54, 270] for x, _ in CELLS.values()], np.int64),
              "inst_macro": np.zeros(len(CELLS), bool), "inst_master": np.array(["INVx1"] * len(CELLS))}
    return info, arrays


def strap(name, width, tracks, y=TRACK, layer="M4", net="VDD", end=FAR_X, **fields):
    via, bottom, top = {"M4": ("V3", "M3", "M4"), "M2": ("V2", "M2", "M3")}[layer]
    vias = [Via(net, via, (x, y), bottom, top, 1) for x in (FEED_X, end)]
    box = (FEED_X - 100, y - width // 2, end + 100, y + width // 2)
    return Candidate(name, net, [Strap(net, layer, box)], vias, tracks=tracks, region=box, **fields)


def clashing(*groups):
    """Conflicts in which every candidate of a group clashes with every other of it."""
    pairs = {}
    for group in groups:
        for key in group:
            pairs.setdefault(key, set()).update(other for other in group if other != key)
    return pairs


def currents():
    amps = np.array([current for _, current in CELLS.values()])
    return np.stack([amps, 0.8 * amps], axis=1)


def selection(candidates, conflicts, slack=None, **changes):
    info, arrays = geometry()
    networks = network.build_supplies(info, arrays, "VDD", "VSS")
    settings = select.Settings(**{"budget_v": 0.1, "target_v": 0.001, "floor_v": 0.05e-3, **changes})
    counted = np.ones(len(CELLS), bool)
    return select.Selection(networks, candidates, currents(), SCENARIOS, arrays["inst_box"], counted, counted,
                            settings, slack=slack, conflicts=conflicts)


def exact_worst(chooser, keys):
    info, arrays = geometry()
    built = {net: base.extend([chooser.candidates[key] for key in keys if chooser.candidates[key].net == net])
             for net, base in network.build_supplies(info, arrays, "VDD", "VSS").items()}
    counted = np.ones(len(CELLS), bool)
    return solver.solve(built, currents(), SCENARIOS, counted, counted).worst()[0]


def conflicting_pairs(chosen, conflicts):
    return {(first, second) for first in chosen for second in chosen if second in conflicts.get(first, ())}


def first_batch(result):
    return result.rounds[0].added


SIBLINGS = [strap("t1_w36", 36, 1), strap("t1_w108", 108, 2), strap("t1_w216", 216, 3)]


def test_chosen_strap_is_swapped_for_its_widest_sibling():
    # Mutations caught: the widening step skipped; the narrowest wider sibling taken instead of the widest.
    conflicts = clashing([candidate.id for candidate in SIBLINGS])
    chooser = selection(SIBLINGS, conflicts)
    result = chooser.run()
    assert first_batch(result) == ["t1_w36"]
    assert result.chosen == ["t1_w216"]
    batch_worst = result.rounds[0].worst
    final_worst = result.solution.worst()[0]
    assert (final_worst < batch_worst - chooser.settings.floor_v).all()
    np.testing.assert_allclose(final_worst, exact_worst(chooser, ["t1_w216"]), rtol=0, atol=1e-9)


SPOILERS = {
    # widest on the track, but clashes with a strap chosen on another track
    "conflicts_with_chosen": (strap("t1_w216", 216, 3), [strap("t2_w36", 36, 1, y=OTHER_TRACK)],
                              {"t1_w216": {"t2_w36"}}),
    # widest on the track, but refused by the slack guard (it runs 2 um beside a guarded net)
    "refused": (strap("t1_w216", 216, 3, neighbours={"sig": 2.0}), [], {}),
    # same box on M2, which would gain more than the M4 sibling if it were taken
    "other_layer": (strap("t1_m2_w216", 216, 3, layer="M2"), [], {}),
    # same box on VSS
    "other_net": (strap("t1_vss_w216", 216, 3, net="VSS"), [], {}),
}


@pytest.mark.parametrize("case", list(SPOILERS))
def test_sibling_that_is_not_free_is_passed_over(case):
    # Mutations caught: the widening step skipped (every case); while widening, conflicts between different
    # tracks ignored (conflicts_with_chosen), refusals ignored (refused), every strap read as M4 (other_layer)
    # and every candidate read as VDD (other_net).
    spoiler, others, extra = SPOILERS[case]
    narrow, middle = SIBLINGS[0], SIBLINGS[1]
    conflicts = clashing([narrow.id, middle.id, spoiler.id])
    for key, clashes in extra.items():
        for other in clashes:
            conflicts.setdefault(key, set()).add(other)
            conflicts.setdefault(other, set()).add(key)
    chooser = selection([narrow, middle, spoiler, *others], conflicts, slack=SLACK)
    result = chooser.run()
    assert narrow.id in first_batch(result)
    if case == "refused":
        assert result.refused == {spoiler.id: "timing"}
    if others:
        assert {other.id for other in others} <= set(result.chosen)
    assert spoiler.id not in result.chosen
    assert middle.id in result.chosen and narrow.id not in result.chosen


def coupling_case(*widths):
    tracks, coupling = {36: 1, 108: 2, 216: 3}, {36: 0.2, 108: 0.3, 216: 0.5}
    siblings = [strap(f"t1_w{width}", width, tracks[width], neighbours={"sig": coupling[width]}) for width in widths]
    other = strap("t2_w36", 36, 1, y=OTHER_TRACK, neighbours={"sig": 0.5})
    return siblings + [other], clashing([candidate.id for candidate in siblings])


def coupled(chooser, chosen, net="sig"):
    return sum(chooser.candidates[key].neighbours.get(net, 0.0) for key in chosen)


def test_swap_that_reaches_a_coupling_budget_is_not_made():
    # The wide sibling beside the other track's strap would couple 0.5 + 0.5 um to the guarded net, its whole
    # budget of 1 um. Mutations caught: an unlimited coupling budget while widening; the widening step skipped
    # (the check with twice the budget).
    candidates, conflicts = coupling_case(36, 216)
    chooser = selection(candidates, conflicts, slack=SLACK)
    result = chooser.run()
    assert {"t1_w36", "t2_w36"} <= set(first_batch(result))
    assert sorted(result.chosen) == ["t1_w36", "t2_w36"]
    assert coupled(chooser, result.chosen) < 1.0

    # with twice the budget the wide one is taken
    roomy = selection(candidates, conflicts, slack=SLACK, beside_um=2.0).run()
    assert sorted(roomy.chosen) == ["t1_w216", "t2_w36"]


def test_widest_sibling_within_the_coupling_budget_is_taken():
    # As above with a middle sibling of 0.3 um, which keeps the budget (0.8 um in all): it is the widest
    # candidate on the track that keeps every coupling budget. Mutations caught: an unlimited coupling budget
    # while widening (the wide one is taken); the widening step skipped.
    candidates, conflicts = coupling_case(36, 108, 216)
    chooser = selection(candidates, conflicts, slack=SLACK)
    result = chooser.run()
    assert {"t1_w36", "t2_w36"} <= set(first_batch(result))
    assert sorted(result.chosen) == ["t1_w108", "t2_w36"]
    assert coupled(chooser, result.chosen) < 1.0


def test_swap_that_raises_the_drop_is_not_kept():
    # The widest sibling stops at the stub at 20 um, so the far cells hang from 16 um of rail again. Mutation
    # caught: every widening batch kept, whether it passes or not.
    narrow, short = SIBLINGS[0], strap("t1_short_w216", 216, 3, end=SHORT_X)
    chooser = selection([narrow, short], clashing([narrow.id, short.id]))
    result = chooser.run()
    assert result.chosen == [narrow.id]
    np.testing.assert_allclose(result.solution.worst()[0], exact_worst(chooser, [narrow.id]), rtol=0, atol=1e-9)


def test_swap_that_gains_less_than_the_floor_is_not_kept():
    # In the first scenario widening takes the worst cell from 12.2 to 5.7 mV and the excess over the target
    # from 32 to 13 mV, while the narrow strap alone took 84 mV off the excess. With a floor of 45 mV the batch
    # of the narrow strap passes and the swap does not. Mutation caught: every widening batch kept.
    conflicts = clashing([candidate.id for candidate in SIBLINGS])
    chooser = selection(SIBLINGS, conflicts, floor_v=0.045)
    result = chooser.run()
    assert result.chosen == ["t1_w36"]
    np.testing.assert_allclose(result.solution.worst()[0], exact_worst(chooser, ["t1_w36"]), rtol=0, atol=1e-9)


def test_widened_selection_holds_no_conflicting_pair():
    # Two chosen straps, each with a wider sibling, and the two wide ones clash with each other: at most one of
    # them may be taken. Mutations caught: conflicts between different tracks ignored while widening (both wide
    # straps taken); the widening step skipped.
    candidates = [strap("t1_w36", 36, 1), strap("t1_w216", 216, 3),
                  strap("t2_w36", 36, 1, y=OTHER_TRACK), strap("t2_w216", 216, 3, y=OTHER_TRACK)]
    conflicts = clashing(["t1_w36", "t1_w216"], ["t2_w36", "t2_w216"], ["t1_w216", "t2_w216"])
    chooser = selection(candidates, conflicts)
    result = chooser.run()
    assert {"t1_w36", "t2_w36"} <= {key for record in result.rounds for key in record.added}
    assert len(set(result.chosen)) == len(result.chosen)
    assert not conflicting_pairs(result.chosen, conflicts)
    assert len({"t1_w216", "t2_w216"} & set(result.chosen)) == 1
    assert len(result.chosen) == 2
    np.testing.assert_allclose(result.solution.worst()[0], exact_worst(chooser, result.chosen), rtol=0, atol=1e-9)
