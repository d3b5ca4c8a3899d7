import numpy as np
import pytest

from pdnaugment import network, solver

# sheet ohms per square and ohms per cut of the test technology (any figures serve: the hand sums use them)
SHEET = {"M1": 1.0, "M2": 0.8, "M3": 0.6, "M4": 0.5, "M5": 0.4, "M6": 0.4, "M7": 0.4}
DIRECTION = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
CUT_OHMS = 10.0
TERMINAL = 1e-3  # the sign-off solver's terminal resistance between a pin node and its instance


def technology_info():
    return {"dbu": 1000,
            "layers": [{"name": name, "level": level, "direction": DIRECTION[name], "pitch": 36,
                        "ohms_per_square": SHEET[name]} for level, name in enumerate(SHEET, 1)],
            "cuts": [{"name": f"V{level}", "below": f"M{level}", "above": f"M{level + 1}", "ohms_per_cut": CUT_OHMS}
                     for level in range(1, 7)],
            "vias": []}


def hand_network(net, power, resistors, feeds, taps, nodes, terminal=0.0):
    """A Network from (a, b, ohms) resistors; taps[k] is instance k's node."""
    tech = network.Technology(technology_info())
    a, b, ohms = (np.array(column) for column in zip(*resistors))
    fixed = np.zeros(nodes, bool)
    fixed[list(feeds)] = True
    return network.Network(
        net=net, power=power, tech=tech, xy=np.zeros((nodes, 2), np.int64), level=np.full(nodes, 2, np.int16),
        edge_a=a.astype(np.int64), edge_b=b.astype(np.int64), edge_g=1.0 / ohms.astype(float),
        edge_kind=np.zeros(len(a), np.int8), edge_rect=np.full(len(a), -1, np.int64), fixed=fixed,
        rects=np.zeros((0, 5), np.int64), inst_node=np.array(taps, np.int64), inst_ohms=np.full(len(taps), terminal))


def test_tree_network_matches_hand_sums():
    # feed 0; 0-1 2 ohm, 1-2 3 ohm, 1-3 5 ohm, 3-4 4 ohm; A draws 1 mA at 2, B 2 mA at 4, C 0.5 mA at 3
    vdd = hand_network("VDD", True, [(0, 1, 2.0), (1, 2, 3.0), (1, 3, 5.0), (3, 4, 4.0)], [0], [2, 4, 3], 5)
    gnd = hand_network("VSS", False, [(0, 1, 1.0)], [0], [1, 1, 1], 2)
    currents = np.array([[1e-3], [2e-3], [0.5e-3]])
    solution = solver.solve({"VDD": vdd, "VSS": gnd}, currents, ["func-zero"], [True] * 3, [True] * 3)
    v1 = 2.0 * 3.5e-3
    v2 = v1 + 3.0 * 1e-3
    v3 = v1 + 5.0 * 2.5e-3
    v4 = v3 + 4.0 * 2e-3
    assert solution.node_drop["VDD"][:, 0] == pytest.approx([0.0, v1, v2, v3, v4], abs=1e-12)
    assert solution.net_drop["VDD"][:, 0] == pytest.approx([v2, v4, v3], rel=1e-9)
    # all three return through one 1 ohm resistor on VSS
    assert solution.net_drop["VSS"][:, 0] == pytest.approx([3.5e-3] * 3, rel=1e-9)
    assert solution.drop[:, 0] == pytest.approx([v2 + 3.5e-3, v4 + 3.5e-3, v3 + 3.5e-3], rel=1e-9)


def test_loop_and_two_feeds():
    # two 1 ohm resistors in series beside one 2 ohm resistor: 1 ohm from the feed to node 2
    loop = hand_network("VDD", True, [(0, 1, 1.0), (1, 2, 1.0), (0, 2, 2.0)], [0], [2], 3)
    # a line of 1 ohm resistors between two feeds, 1 mA drawn at each inner node
    line = hand_network("VSS", False, [(0, 1, 1.0), (1, 2, 1.0), (2, 3, 1.0)], [0, 3], [1], 4)
    vdd = solver.NetSolver(loop)
    assert vdd.solve_nodes(np.array([0.0, 0.0, 3e-3])) == pytest.approx([0.0, 1.5e-3, 3e-3], abs=1e-12)
    vss = solver.NetSolver(line)
    assert vss.solve_nodes(np.array([0.0, 1e-3, 1e-3, 0.0])) == pytest.approx([0.0, 1e-3, 1e-3, 0.0], abs=1e-12)


def test_scenarios_scale_linearly():
    vdd = hand_network("VDD", True, [(0, 1, 2.0), (1, 2, 3.0)], [0], [2, 1], 3)
    gnd = hand_network("VSS", False, [(0, 1, 4.0)], [0], [1, 1], 2)
    currents = np.array([[1e-3, 2e-3, 0.0], [1e-3, 2e-3, 1e-3]])
    solution = solver.solve({"VDD": vdd, "VSS": gnd}, currents, ["func-zero", "func-upper", "aux-zero"],
                            [True, True], [True, True])
    first = np.array([2.0 * 2e-3 + 3.0 * 1e-3 + 4.0 * 2e-3, 2.0 * 2e-3 + 4.0 * 2e-3])
    assert solution.drop[:, 0] == pytest.approx(first, rel=1e-9)
    assert solution.drop[:, 1] == pytest.approx(2 * first, rel=1e-9)
    # only the second instance draws in the third scenario
    assert solution.drop[:, 2] == pytest.approx([2.0e-3 + 4.0e-3, 2.0e-3 + 4.0e-3], rel=1e-9)


def test_instance_drop_is_vdd_drop_plus_vss_rise():
    # a cell with 34 mV of VDD drop and 33 mV of VSS rise loses 67 mV, over a 33.9 mV block budget
    vdd = hand_network("VDD", True, [(0, 1, 34.0)], [0], [1], 2)
    gnd = hand_network("VSS", False, [(0, 1, 33.0)], [0], [1], 2)
    solution = solver.solve({"VDD": vdd, "VSS": gnd}, np.array([[1e-3]]), ["func-zero"], [True], [True])
    assert solution.net_drop["VDD"][0, 0] == pytest.approx(34e-3)
    assert solution.net_drop["VSS"][0, 0] == pytest.approx(33e-3)
    assert solution.drop[0, 0] == pytest.approx(67e-3)
    assert bool(solution.over(33.9e-3)[0, 0])
    figures = solution.figures(33.9e-3)["func-zero"]
    assert figures["worst_instance_mv"] == pytest.approx(67.0)
    assert figures["worst_VDD_mv"] == pytest.approx(34.0)
    assert figures["worst_VSS_mv"] == pytest.approx(33.0)
    assert figures["cells_over_budget"] == 1


def rail_block():
    """VDD and VSS each as one M2 rail fed through a V2 via from an M3 strap whose top end is the feed pin.

    Node pitch on the top layer M3 is ten tracks (360 nm), so the strap ends are placed on that pitch and
    every special point keeps its own node.
    """
    shapes = [
        (0, 2, 0, -9, 40000, 9, 1),            # VDD rail, y = 0
        (0, 3, 991, -180, 1009, 18009, 1),     # VDD strap, x = 1 um
        (1, 2, 0, 261, 40000, 279, 1),         # VSS rail, y = 0.27 um
        (1, 3, 2991, 90, 3009, 17919, 1),      # VSS strap, x = 3 um
    ]
    vias = [(0, 2, 1000, 0, 1, -1), (1, 2, 3000, 270, 1, -1)]
    pins = [{"net": "VDD", "layer": "M3", "box": [991, 17991, 1009, 18009]},
            {"net": "VSS", "layer": "M3", "box": [2991, 17901, 3009, 17919]}]
    info = technology_info()
    info.update({"die": [0, -1000, 40000, 20000], "core": [0, -1000, 40000, 20000],
                 "nets": [{"id": 0, "name": "VDD", "type": "POWER"}, {"id": 1, "name": "VSS", "type": "GROUND"}],
                 "pins": pins, "feed": {pin["net"]: [pin] for pin in pins}, "macros": []})
    arrays = {"shapes": np.array(shapes, np.int64), "supply_vias": np.array(vias, np.int64),
              "inst_name": np.array(["far", "near"]),
              "inst_box": np.array([[30946, 0, 31054, 270], [946, 0, 1054, 270]], np.int64),
              "inst_macro": np.array([False, False]), "inst_master": np.array(["INVx1", "INVx1"])}
    return info, arrays


def test_network_from_geometry_matches_sheet_and_via_resistance():
    info, arrays = rail_block()
    networks = network.build_supplies(info, arrays, "VDD", "VSS")
    currents = np.array([[10e-6], [0.0]])
    solution = solver.solve(networks, currents, ["func-zero"], [True, True], [True, True])
    # VDD: strap 18 um of 18 nm M3, one cut, rail 30 um of 18 nm M2 to the far cell, its terminal
    vdd = 0.6 * 18000 / 18 + CUT_OHMS + 0.8 * 30000 / 18 + TERMINAL
    # VSS: strap 17.64 um, one cut, rail 28 um
    vss = 0.6 * 17640 / 18 + CUT_OHMS + 0.8 * 28000 / 18 + TERMINAL
    assert solution.net_drop["VDD"][0, 0] == pytest.approx(10e-6 * vdd, rel=1e-6)
    assert solution.net_drop["VSS"][0, 0] == pytest.approx(10e-6 * vss, rel=1e-6)
    assert solution.drop[0, 0] == pytest.approx(10e-6 * (vdd + vss), rel=1e-6)
    # the near cell draws nothing: on VDD it sits at the via, on VSS on a rail stub that carries no current
    near_vdd = 10e-6 * (0.6 * 18000 / 18 + CUT_OHMS)
    near_vss = 10e-6 * (0.6 * 17640 / 18 + CUT_OHMS)
    assert solution.net_drop["VDD"][1, 0] == pytest.approx(near_vdd, rel=1e-6)
    assert solution.net_drop["VSS"][1, 0] == pytest.approx(near_vss, rel=1e-6)
    # 19.4 mV of VDD drop and 18.4 mV of VSS rise: each under 35 mV, together over the 33.9 mV budget
    assert bool(solution.over(33.9e-3)[0, 0])
