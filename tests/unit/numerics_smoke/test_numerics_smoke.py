import copy
import csv

import numpy as np
import pytest

import synthetic
from pdnaugment import hotspots, network, ranking, select, solver

SCENARIOS = ["func-zero", "func-upper"]


@pytest.fixture(scope="module")
def block():
    info, arrays = synthetic.block(24, 24, bump_um=8, macros=[(6, 6, 12, 11)], stack_every=3)
    nets = network.build_supplies(info, arrays)
    amps = np.stack([synthetic.currents(arrays, seed=seed, hot=(14, 14, 22, 22), cell_amps=0.35e-6, macro_amps=macro)
                     for seed, macro in ((2, 0.0), (3, 2e-4))], 1)
    counted = solver.default_counted(amps, arrays["inst_macro"])
    standard = ~arrays["inst_macro"]
    solution = solver.solve(nets, amps, SCENARIOS, counted, standard)
    return {"info": info, "arrays": arrays, "nets": nets, "amps": amps, "counted": counted, "standard": standard,
            "solution": solution}


def candidates(block):
    info, arrays = block["info"], block["arrays"]
    return (synthetic.strap_candidates(info, "VDD")[:3] + synthetic.strap_candidates(info, "VSS")[:2]
            + synthetic.stack_candidates(info, arrays, "VDD", (12, 12, 24, 24))[:4]
            + synthetic.stack_candidates(info, arrays, "VSS", (12, 12, 24, 24))[:2])


def test_solution_matches_dense_solve(block):
    solution = block["solution"]
    for name, net in block["nets"].items():
        free = ~net.fixed & ~net.floating()
        matrix = net.laplacian().toarray()[np.ix_(free, free)]
        injected = solution.solvers[name].node_currents(block["amps"])[free]
        expected = np.linalg.solve(matrix, injected)
        assert np.abs(solution.node_drop[name][free] - expected).max() < 1e-9


def test_feed_carries_the_total_current(block):
    solution = block["solution"]
    for name, net in block["nets"].items():
        drops = np.nan_to_num(solution.node_drop[name])
        feed = -(net.laplacian() @ drops)[net.fixed].sum(axis=0)
        tapped = net.inst_node >= 0
        assert np.allclose(feed, block["amps"][tapped].sum(axis=0), rtol=1e-9)


def test_instance_drop_adds_both_nets(block):
    solution = block["solution"]
    total = solution.net_drop["VDD"] + solution.net_drop["VSS"]
    assert np.allclose(solution.drop, total, equal_nan=True)
    worst, index = solution.worst()
    assert np.allclose(worst, np.nanmax(np.where(block["counted"][:, None], total, np.nan), axis=0))


def finite_difference(block, candidate, objective, step=1e-5):
    nets, amps = block["nets"], block["amps"]
    start = objective.evaluate(block["solution"])[0]
    scaled = dict(nets, **{candidate.net: nets[candidate.net].graft([candidate], scale=step)})
    moved = solver.solve(scaled, amps, SCENARIOS, block["counted"], block["standard"])
    return (start - objective.evaluate(moved)[0]) / step


def test_sensitivity_matches_finite_differences(block):
    objective = ranking.Objective(target=0.020)
    value, gradients, _ = objective.evaluate(block["solution"])
    adjoint = ranking.adjoints(block["solution"], gradients)
    chosen = candidates(block)
    stamps = [block["nets"][candidate.net].stamp(candidate) for candidate in chosen]
    predicted = ranking.first_order(stamps, [candidate.net for candidate in chosen], block["solution"], adjoint)
    assert (predicted != 0).all() and (predicted > 0).sum() > len(predicted) // 2
    for candidate, expected in zip(chosen, predicted):
        assert abs(finite_difference(block, candidate, objective) - expected) <= 1e-3 * abs(expected)

    # a stamp off by 2% must fail the same check
    broken = copy.deepcopy(stamps[0])
    broken.first_order *= 1.02
    wrong = ranking.first_order([broken], [chosen[0].net], block["solution"], adjoint)[0]
    assert abs(finite_difference(block, chosen[0], objective) - wrong) > 1e-3 * abs(wrong)


def test_single_candidate_evaluation_matches_graft(block):
    chosen = candidates(block)
    stamps = [block["nets"][candidate.net].stamp(candidate) for candidate in chosen]
    trials = ranking.trials(block["solution"], stamps, [candidate.net for candidate in chosen])
    for candidate, trial in zip(chosen, trials):
        nets = dict(block["nets"], **{candidate.net: block["nets"][candidate.net].graft([candidate])})
        exact = solver.solve(nets, block["amps"], SCENARIOS, block["counted"], block["standard"])
        size = block["nets"][candidate.net].nodes
        assert np.nanmax(np.abs(exact.node_drop[candidate.net][:size] - trial.node_drop[candidate.net])) < 1e-9


def test_extension_rebuilds_what_the_graft_approximates(block):
    chosen = candidates(block)
    nets = block["nets"]
    for net in nets:
        mine = [candidate for candidate in chosen if candidate.net == net]
        built = nets[net].extend(mine)
        grafted = nets[net].graft(mine)
        assert built.added == grafted.added == tuple(candidate.id for candidate in mine)
        assert built.nodes != nets[net].nodes
        mapping = built.node_map(nets[net])
        assert (mapping >= 0).all()
        assert (built.level[mapping] == nets[net].level).all()
        solved = {"built": built, "grafted": grafted}
        drops = {}
        for name, network in solved.items():
            pair = dict(nets, **{net: network})
            drops[name] = solver.solve(pair, block["amps"], SCENARIOS, block["counted"], block["standard"])
        worst = {name: solution.worst(net)[0] for name, solution in drops.items()}
        assert np.all(np.abs(worst["built"] - worst["grafted"]) < 0.05 * worst["built"])
        assert np.all(worst["built"] < block["solution"].worst(net)[0])


def boxed_in_case():
    info, arrays = synthetic.block(24, 24, bump_um=8, stack_every=3)
    amps = np.stack([synthetic.currents(arrays, seed=seed, hot=(14, 14, 22, 22), cell_amps=0.3e-6) for seed in (2, 3)], 1)
    centre = (arrays["inst_box"][:, :2] + arrays["inst_box"][:, 2:]) / 2000.0
    boxed = int(np.argmin(np.hypot(centre[:, 0] - 4.0, centre[:, 1] - 20.0)))
    amps[boxed] = 2.5e-4
    box = arrays["inst_box"][boxed]
    near = (box[0] - 6000, box[1] - 6000, box[2] + 6000, box[3] + 6000)

    def clear(candidate):
        x0, y0, x1, y1 = candidate.region
        return x1 < near[0] or near[2] < x0 or y1 < near[1] or near[3] < y0

    pool = (synthetic.stack_candidates(info, arrays, "VDD") + synthetic.stack_candidates(info, arrays, "VSS"))
    pool = [candidate for candidate in pool if clear(candidate)]
    pool += synthetic.strap_candidates(info, "VDD", step=5400)
    return info, arrays, amps, boxed, pool, near


def test_selection_fixes_the_rest_and_proves_a_boxed_in_cell():
    info, arrays, amps, boxed, pool, near = boxed_in_case()
    nets = network.build_supplies(info, arrays)
    counted = solver.default_counted(amps, arrays["inst_macro"])
    standard = ~arrays["inst_macro"]
    settings = select.Settings(budget_v=0.035, target_v=0.033, batches=40, proof_groups=100)
    selection = select.Selection(nets, pool, amps, SCENARIOS, arrays["inst_box"], counted, standard, settings)
    start = selection.solution.over(0.035).any(axis=1)
    assert start[boxed] and start.sum() > 20
    result = selection.run()

    assert result.stop in ("floor", "exhausted")
    over = result.solution.over(0.035).any(axis=1)
    assert over[boxed]
    assert set(np.flatnonzero(over)) <= {int(member) for proof in result.proofs for member in proof.instances}
    assert {proof.verdict for proof in result.proofs} == {"unfixable"}
    # only cells beside the boxed-in one stay over budget, within a stack pitch of the zone without candidates
    box = arrays["inst_box"][over]
    margin = 2700
    assert (box[:, 2] >= near[0] - margin).all() and (box[:, 0] <= near[2] + margin).all()
    assert (box[:, 3] >= near[1] - margin).all() and (box[:, 1] <= near[3] + margin).all()


def test_removal_restores_the_start(block):
    settings = select.Settings(budget_v=0.035, target_v=0.033, batches=3)
    selection = select.Selection(block["nets"], candidates(block), block["amps"], SCENARIOS,
                                 block["arrays"]["inst_box"], block["counted"], block["standard"], settings)
    selection.run()
    assert selection.chosen
    removed = list(selection.chosen)
    after = selection.remove(removed)
    assert not selection.chosen
    assert all(selection.refused[key] == "timing" for key in removed)
    assert np.allclose(after.drop, block["solution"].drop, equal_nan=True)
    assert len(selection.refusals()) == len(removed)


def test_timing_guard_refuses_neighbours_of_slow_nets(block):
    pool = candidates(block)
    pool[0].neighbours = {"n_slow": 3.0}
    settings = select.Settings(budget_v=0.035, target_v=0.033, batches=1)
    selection = select.Selection(block["nets"], pool, block["amps"], SCENARIOS, block["arrays"]["inst_box"],
                                 block["counted"], block["standard"], settings, slack={"n_slow": 0.004})
    assert selection.refused == {pool[0].id: "timing"}
    selection.set_slack({"n_slow": 0.5})
    assert selection.refused == {}


def test_hotspot_files(block, tmp_path):
    solution = block["solution"]
    arrays = block["arrays"]
    refusals = [hotspots.Refusal("keep_out", (0, 0, 24000, 24000), "M5", count=3)]
    found = hotspots.find(solution, block["nets"], arrays["inst_box"], arrays["inst_name"], 0.030, 0.035, 1000,
                          refusals=refusals, layer_level=block["nets"]["VDD"].tech.level)
    assert found and all(spot.reason in hotspots.REASONS for spot in found)
    assert [spot.worst_v for spot in found] == sorted((spot.worst_v for spot in found), reverse=True)
    hot = solution.over(0.030).any(axis=1)
    assert sum(len(spot.instances) for spot in found) == hot.sum()
    path = tmp_path / "hotspots.csv"
    hotspots.write_csv(path, found, arrays["inst_box"], arrays["inst_name"], 0.035, 1000)
    rows = list(csv.reader(open(path)))
    assert rows[0] == hotspots.HEADER
    assert all(len(row) == len(hotspots.HEADER) and row[9] in hotspots.REASONS for row in rows[1:])
    report = tmp_path / "hotspots.rpt"
    hotspots.write_report(report, found, arrays["inst_box"], arrays["inst_name"], 0.035, 0.030, 1000)
    assert report.read_text().startswith("Hot spots")


def test_refusal_reason_must_be_known():
    with pytest.raises(ValueError):
        hotspots.Refusal("weather", (0, 0, 1, 1))
