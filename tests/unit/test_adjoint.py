import dataclasses

import numpy as np
import pytest

from pdnaugment import network, ranking, solver
from pdnaugment.model import Candidate, Strap, Via
from test_solver import technology_info

# x of each cell's centre, in the row between the two rails. The spines lie on the top layer, which gets a
# node every 360 nm (ten 36 nm tracks) from 180 nm past its start, and the cells and candidates sit on those.
CELLS = [1120, 15160, 22000, 29920, 31000]


def block():
    """VDD and VSS rails fed from M3 straps at their left ends, with an M4 spine of each net along the top.

    The cells tap both rails. A candidate M3 strap from a rail up to its net's spine ties at a cell's rail
    node and on the spine, so it splits no existing segment.
    """
    shapes = [
        (0, 2, 0, -9, 40000, 9, 1), (0, 3, 991, -180, 1009, 18009, 1), (0, 4, 940, 17988, 31100, 18012, 1),
        (1, 2, 0, 261, 40000, 279, 1), (1, 3, 3191, 90, 3209, 17019, 1), (1, 4, 3100, 16988, 31100, 17012, 1),
    ]
    vias = [(0, 2, 1000, 0, 1, -1), (0, 3, 1000, 18000, 1, -1), (1, 2, 3200, 270, 1, -1), (1, 3, 3200, 17000, 1, -1)]
    pins = [{"net": "VDD", "layer": "M3", "box": [991, 17991, 1009, 18009]},
            {"net": "VSS", "layer": "M3", "box": [3191, 16991, 3209, 17009]}]
    info = technology_info()
    info.update({"die": [0, -1000, 40000, 20000], "core": [0, -1000, 40000, 20000],
                 "nets": [{"id": 0, "name": "VDD", "type": "POWER"}, {"id": 1, "name": "VSS", "type": "GROUND"}],
                 "pins": pins, "feed": {pin["net"]: [pin] for pin in pins}, "macros": []})
    arrays = {"shapes": np.array(shapes, np.int64), "supply_vias": np.array(vias, np.int64),
              "inst_name": np.array([f"cell{x}" for x in CELLS]),
              "inst_box": np.array([[x - 54, 0, x + 54, 270] for x in CELLS], np.int64),
              "inst_macro": np.zeros(len(CELLS), bool), "inst_master": np.array(["INVx1"] * len(CELLS))}
    return network.build_supplies(info, arrays, "VDD", "VSS")


def riser(net, x, rail_y, spine_y, ties=2):
    vias = [Via(net, "V2", (x, rail_y), "M2", "M3", 1), Via(net, "V3", (x, spine_y), "M3", "M4", 1)][:ties]
    return Candidate(f"{net}_{x}_{ties}", net, [Strap(net, "M3", (x - 9, rail_y - 9, x + 9, spine_y + 9))], vias)


CANDIDATES = {
    "VDD far": riser("VDD", 31000, 0, 18000),
    "VDD middle": riser("VDD", 15160, 0, 18000),
    "VSS": riser("VSS", 29920, 270, 17000),
}
# each riser in ohms: two single cuts and its M3 strap between the via centres
RISER_OHMS = {"VDD far": 20 + 0.6 * 18000 / 18, "VDD middle": 20 + 0.6 * 18000 / 18, "VSS": 20 + 0.6 * 16730 / 18}
CURRENTS = np.array([[2e-6, 1e-6], [3e-6, 3e-6], [1e-6, 4e-6], [5e-6, 1e-6], [6e-6, 2e-6]])


def objective_value(networks, objective):
    solution = solver.solve(networks, CURRENTS, ["func-zero", "aux-zero"], [True] * len(CELLS), [True] * len(CELLS))
    return objective.evaluate(solution)[0]


def node_at(base, level, x, y):
    found = np.flatnonzero((base.level == level) & (base.xy[:, 0] == x) & (base.xy[:, 1] == y))
    assert len(found) == 1, f"no node of {base.net} at level {level} ({x}, {y})"
    return int(found[0])


def with_riser(base, candidate, siemens):
    """The base network with the riser as one resistor of the given conductance between its two tie nodes."""
    rail, spine = (node_at(base, int(via.bottom[1]) + offset, *via.at)
                   for via, offset in zip(candidate.vias, (0, 1)))
    return dataclasses.replace(base, edge_a=np.append(base.edge_a, rail), edge_b=np.append(base.edge_b, spine),
                               edge_g=np.append(base.edge_g, siemens),
                               edge_kind=np.append(base.edge_kind, network.WIRE).astype(np.int8),
                               edge_rect=np.append(base.edge_rect, -1))


@pytest.mark.parametrize("name", sorted(CANDIDATES))
def test_adjoint_sensitivity_equals_finite_difference(name):
    networks = block()
    candidate = CANDIDATES[name]
    base = networks[candidate.net]
    stamp = base.stamp(candidate)
    assert stamp.attached == 2

    objective = ranking.Objective(target=0.5e-3)
    solution = solver.solve(networks, CURRENTS, ["func-zero", "aux-zero"], [True] * len(CELLS), [True] * len(CELLS))
    value, gradients, _ = objective.evaluate(solution)
    adjoint = ranking.adjoints(solution, gradients)
    predicted = ranking.first_order([stamp], [candidate.net], solution, adjoint)[0]

    # J with the riser's conductance scaled by +-step, as a resistor between its tie nodes
    conductance = 1.0 / RISER_OHMS[name]
    step = 1e-4
    plus = objective_value(dict(networks, **{candidate.net: with_riser(base, candidate, step * conductance)}), objective)
    minus = objective_value(dict(networks, **{candidate.net: with_riser(base, candidate, -step * conductance)}), objective)
    assert plus < value < minus
    finite = -(plus - minus) / (2 * step)
    assert finite > 0, "adding metal on the current path must lower the objective"
    assert predicted == pytest.approx(finite, rel=1e-3)


@pytest.mark.parametrize("name", sorted(CANDIDATES))
def test_extended_network_equals_the_hand_added_riser(name):
    networks = block()
    candidate = CANDIDATES[name]
    base = networks[candidate.net]
    objective = ranking.Objective(target=0.5e-3)
    exact = objective_value(dict(networks, **{candidate.net: base.extend([candidate])}), objective)
    hand = objective_value(dict(networks, **{candidate.net: with_riser(base, candidate, 1.0 / RISER_OHMS[name])}),
                           objective)
    assert exact == pytest.approx(hand, rel=1e-6)


def test_candidate_with_one_tie_has_no_benefit():
    # a strap tied at one point carries no current, so its sensitivity is zero
    networks = block()
    candidate = riser("VDD", 31000, 0, 18000, ties=1)
    stamp = networks["VDD"].stamp(candidate)
    objective = ranking.Objective(target=0.5e-3)
    solution = solver.solve(networks, CURRENTS, ["func-zero", "aux-zero"], [True] * len(CELLS), [True] * len(CELLS))
    _, gradients, _ = objective.evaluate(solution)
    tied = networks["VDD"].stamp(CANDIDATES["VDD far"])
    benefit = ranking.first_order([stamp, tied], ["VDD", "VDD"], solution, ranking.adjoints(solution, gradients))
    assert abs(benefit[0]) <= 1e-6 * benefit[1]


def test_far_riser_ranks_above_middle_riser():
    # The spine carries no current, so it sits at the feed's voltage, and a riser's first-order gain is its rail
    # node's drop times the adjoint there. Both grow along the rail away from the feed at x = 1 um.
    networks = block()
    objective = ranking.Objective(target=0.5e-3)
    solution = solver.solve(networks, CURRENTS, ["func-zero", "aux-zero"], [True] * len(CELLS), [True] * len(CELLS))
    _, gradients, _ = objective.evaluate(solution)
    adjoint = ranking.adjoints(solution, gradients)
    far, middle = (networks["VDD"].stamp(CANDIDATES[name]) for name in ("VDD far", "VDD middle"))
    benefit = ranking.first_order([far, middle], ["VDD", "VDD"], solution, adjoint)
    assert benefit[0] > benefit[1] > 0
