import numpy as np
import pytest

from pdnaugment import network, select, solver
from pdnaugment.model import Candidate, Strap, Via
from test_solver import technology_info

# Rows of cells, each between a VDD rail (bottom) and a VSS rail (top, fed along its whole length).
ROW_A, ROW_C, ROW_B, RAIL_D = 0, 5400, 10800, 16200
SPINE_A, SPINE_C, SPINE_D = 540, 5940, 16740
FEED_X = 1000

# cell: (row, x in nm, current in A). A cells lie on a long rail beside a fed spine; the N cells are a busy
# neighbour that Y's current passes; X is alone at the end of rail B, with no candidate anywhere near it.
CELLS = {
    **{f"a{x}": (ROW_A, x, 6e-6) for x in (20000, 25000, 30000, 35000)},
    **{f"n{x}": (ROW_C, x, 10e-6) for x in (8000, 10000, 12000, 14000, 16000)},
    "y": (ROW_C, 38000, 5e-6),
    "x": (ROW_B, 39000, 25e-6),
}
NAMES = list(CELLS)
SCALE = [1.0, 0.8]  # the second scenario draws 80%
BUDGET, TARGET, FLOOR = 20e-3, 19e-3, 0.05e-3

# Rail resistance is 0.8 ohm/sq x 1000 / 18 = 44.4 ohm/um.
#   X: 38 um of rail B alone carries 25 uA, 42.2 mV, whatever is added elsewhere.
#   A: the first 19 um of rail A carry 24 uA, 20.3 mV at every A cell. Risers to spine A (M4, 216 nm) leave
#      about 3.3 mV of spine and riser, and the shared M3 strap adds at most 3.3 mV on any row.
#   Y: the rail to Y carries the N cells' 50 uA over its first 15 um, 32.7 mV in all. Risers from the N cells
#      to spine C take that current off the rail and leave Y about 11 mV. A bridge beside Y alone gains 1.4 mV.
RAIL_OHMS_PER_NM = 0.8 / 18


def geometry():
    wide = 117
    shapes = [(0, 3, FEED_X - wide, -180, FEED_X + wide, 18009, 1)]
    vias = []
    for y in (ROW_A, ROW_C, ROW_B, RAIL_D):
        shapes.append((0, 2, 0, y - 9, 40000, y + 9, 1))
        vias.append((0, 2, FEED_X, y, 1, -1))
    for y, end in ((SPINE_A, 40000), (SPINE_C, 20000)):
        shapes.append((0, 4, 940, y - 108, end, y + 108, 1))
        vias.append((0, 3, FEED_X, y, 1, -1))
    # spine D hangs from the far end of rail D alone, so the two form a tree that ends in one node
    shapes.append((0, 4, 940, SPINE_D - 108, 40000, SPINE_D + 108, 1))
    shapes.append((0, 3, 39491, RAIL_D - 9, 39509, SPINE_D + 9, 1))
    vias += [(0, 2, 39500, RAIL_D, 1, -1), (0, 3, 39500, SPINE_D, 1, -1)]
    pins = [{"net": "VDD", "layer": "M3", "box": [FEED_X - wide, 17991, FEED_X + wide, 18009]}]
    for y in (ROW_A, ROW_C, ROW_B):
        box = [0, y + 261, 40000, y + 279]
        shapes.append((1, 2, *box, 1))
        pins.append({"net": "VSS", "layer": "M2", "box": box})
    info = technology_info()
    info.update({"die": [0, -1000, 40000, 20000], "core": [0, -1000, 40000, 20000],
                 "nets": [{"id": 0, "name": "VDD", "type": "POWER"}, {"id": 1, "name": "VSS", "type": "GROUND"}],
                 "pins": pins, "feed": {"VDD": [pins[0]], "VSS": pins[1:]}, "macros": []})
    arrays = {"shapes": np.array(shapes, np.int64), "supply_vias": np.array(vias, np.int64),
              "inst_name": np.array(NAMES),
              "inst_box": np.array([[x - 54, row, x + 54, row + 270] for row, x, _ in CELLS.values()], np.int64),
              "inst_macro": np.zeros(len(CELLS), bool), "inst_master": np.array(["INVx1"] * len(CELLS))}
    return info, arrays


def riser(name, x, rail, spine):
    vias = [Via("VDD", "V2", (x, rail), "M2", "M3", 1), Via("VDD", "V3", (x, spine), "M3", "M4", 1)]
    return Candidate(name, "VDD", [Strap("VDD", "M3", (x - 9, rail - 9, x + 9, spine + 9))], vias, tracks=1,
                     region=(x - 9, rail - 9, x + 9, spine + 9))


def bridge(name, left, right, rail, level_y):
    straps = [Strap("VDD", "M4", (left - 108, level_y - 108, right + 108, level_y + 108)),
              Strap("VDD", "M3", (left - 9, rail - 9, left + 9, level_y + 9)),
              Strap("VDD", "M3", (right - 9, rail - 9, right + 9, level_y + 9))]
    vias = [Via("VDD", "V2", (x, rail), "M2", "M3", 1) for x in (left, right)]
    vias += [Via("VDD", "V3", (x, level_y), "M3", "M4", 1) for x in (left, right)]
    return Candidate(name, "VDD", straps, vias, tracks=3, region=(left - 108, rail - 9, right + 108, level_y + 108))


A_RISERS = [riser(f"a_riser_{x}", x, ROW_A, SPINE_A) for x in (20000, 25000, 30000, 35000)]
C_RISERS = [riser(f"c_riser_{x}", x, ROW_C, SPINE_C) for x in (10000, 12000, 14000, 16000)]
C_BRIDGE = bridge("c_bridge", 30000, 38000, ROW_C, SPINE_C)
# rail D and spine D draw no current and join the grid at one node, so a strap between them changes no drop
DEAD = [riser(f"dead_{x}", x, RAIL_D, SPINE_D) for x in range(2000, 40000, 2000)]


def selection(candidates, **changes):
    info, arrays = geometry()
    networks = network.build_supplies(info, arrays, "VDD", "VSS")
    base = np.array([amps for _, _, amps in CELLS.values()])
    currents = np.stack([base * scale for scale in SCALE], axis=1)
    settings = select.Settings(budget_v=BUDGET, target_v=TARGET, floor_v=FLOOR, **changes)
    counted = np.ones(len(CELLS), bool)
    return select.Selection(networks, candidates, currents, ["func-zero", "aux-zero"], arrays["inst_box"],
                            counted, counted, settings)


def drops(solution, name):
    return solution.drop[NAMES.index(name)]


def unfixable(result):
    return {NAMES[int(member)] for proof in result.proofs if proof.verdict == "unfixable" for member in proof.instances}


def test_start_is_as_worked_out():
    chooser = selection([])
    start = chooser.solution
    assert drops(start, "x")[0] >= 38000 * RAIL_OHMS_PER_NM * 25e-6
    assert drops(start, "x")[0] == pytest.approx(start.worst()[0][0])
    for name in ("a20000", "a25000", "a30000", "a35000"):
        assert drops(start, name)[0] >= 19000 * RAIL_OHMS_PER_NM * 24e-6 > BUDGET
    assert drops(start, "y")[0] > BUDGET


def test_boxed_in_worst_cell_does_not_stop_the_selection():
    result = selection(A_RISERS + C_RISERS + [C_BRIDGE] + DEAD).run()
    assert result.stop not in ("batches", "reviewed", "minutes"), f"selection ended on its cap ({result.stop})"
    final = result.solution
    # every cell that legal metal can reach ends under the budget in both scenarios
    for name in NAMES:
        if name != "x":
            assert (drops(final, name) <= BUDGET).all(), f"{name} ends at {1e3 * drops(final, name)} mV"
    # the boxed-in cell stays over it and is the only one listed unfixable
    assert (drops(final, "x") > BUDGET).all()
    assert unfixable(result) == {"x"}
    # metal that carries no current is never chosen
    assert not [key for key in result.chosen if key.startswith("dead_")]


def test_cell_fed_through_a_neighbour_is_not_unfixable_after_local_candidates():
    # One single-candidate round ends the selection on its cap while Y is still over the budget. The proof
    # must add the risers in the neighbour's region, on Y's path from the feed, and so find Y fixable.
    result = selection([C_BRIDGE] + C_RISERS, batches=1, batch=1, batch_max=1).run()
    assert "y" not in unfixable(result)
    assert (drops(result.solution, "y") <= BUDGET).all() or any(
        proof.verdict in ("fixed", "fixable") and NAMES.index("y") in set(int(m) for m in proof.instances)
        for proof in result.proofs)


def test_bridge_alone_does_not_fix_the_cell_behind_a_neighbour():
    result = selection([C_BRIDGE]).run()
    assert (drops(result.solution, "y") > BUDGET).all()
    assert "y" in unfixable(result)


def test_metal_reverted_after_retiming_makes_a_timing_trade_off(tmp_path):
    # Every candidate around Y and its neighbours goes back after a re-timing round. The proof puts them back:
    # Y and the N cells come under the budget only with that metal, so they are a timing trade-off that names
    # the round's loss, while X stays unfixable.
    from pdnaugment import hotspots, proofs

    chooser = selection(A_RISERS + C_RISERS + [C_BRIDGE] + DEAD)
    chooser.run()
    chooser.remove([candidate.id for candidate in C_RISERS] + [C_BRIDGE.id])
    found = chooser.prove(fix=False, exact=True)
    verdicts = {NAMES[int(member)]: proof.verdict for proof in found for member in proof.instances}
    assert verdicts["x"] == "unfixable"
    assert {verdicts[name] for name in ("y", "n8000", "n16000")} == {"timing"}
    trade = [proof for proof in found if proof.verdict == "timing"]
    assert all(proof.reverts == [0] and proof.kinds["reverted"] > 0 for proof in trade)
    assert all(proof.proof_v <= BUDGET < proof.allowed_v for proof in trade)

    round_one = {"round": 1, "worse_endpoints": 2,
                 "worse_figures": [["func", "slow", "recovery_wns_ns", 0.276304, 0.275085, True]]}
    for proof in trade:
        proof.losses = [proofs._loss(round_one)]
    info, arrays = geometry()
    spots = hotspots.find(chooser.solution, chooser.networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET,
                          1000, proofs=found)
    assert {spot.reason for spot in spots if "y" in {NAMES[int(member)] for member in spot.instances}} == {"timing"}
    hotspots.write_report(tmp_path / "hotspots.rpt", spots, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET,
                          1000, found)
    text = (tmp_path / "hotspots.rpt").read_text()
    assert "timing trade-off" in text
    assert "reverted after re-timing: in round 1, recovery wns in func at the slow corner went from 276.3 to 275.1 ps" in text
