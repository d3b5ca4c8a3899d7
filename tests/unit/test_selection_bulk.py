import dataclasses
import os
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "numerics_smoke"))

import synthetic  # noqa: E402
from pdnaugment import network, select, solver  # noqa: E402

SCENARIOS = ["func-zero", "func-upper"]
GUARD_NS = 0.010
SLACK = {"n_slow": 0.004, "n_fast": 0.5}


@pytest.fixture(scope="module")
def block():
    info, arrays = synthetic.block(24, 24, bump_um=8, stack_every=3)
    # M7 straps are among the candidates, so the networks spread their nodes on M7
    nets = network.build_supplies(info, arrays, top_level=7)
    amps = np.stack([synthetic.currents(arrays, seed=seed, hot=(14, 14, 22, 22), cell_amps=0.35e-6)
                     for seed in (2, 3)], 1)
    counted = solver.default_counted(amps, arrays["inst_macro"])
    return {"info": info, "arrays": arrays, "nets": nets, "amps": amps, "counted": counted,
            "standard": ~arrays["inst_macro"]}


def pool(block, strap_step=1350):
    info, arrays = block["info"], block["arrays"]
    return (synthetic.stack_candidates(info, arrays, "VDD") + synthetic.stack_candidates(info, arrays, "VSS")
            + synthetic.strap_candidates(info, "VDD", step=strap_step)
            + synthetic.strap_candidates(info, "VSS", step=strap_step))


def selection(block, candidates, slack=None, **changes):
    settings = select.Settings(**{"budget_v": 0.1, "target_v": 0.02, "guard_ns": GUARD_NS, **changes})
    return select.Selection(block["nets"], candidates, block["amps"], SCENARIOS, block["arrays"]["inst_box"],
                            block["counted"], block["standard"], settings, slack=slack)


def exact_solution(block, candidates):
    nets = block["nets"]
    built = {}
    for net, base in nets.items():
        mine = [candidate for candidate in candidates if candidate.net == net]
        built[net] = base.extend(mine)
    return built, solver.solve(built, block["amps"], SCENARIOS, block["counted"], block["standard"])


def grafted_solution(block, candidates):
    nets = block["nets"]
    grafted = {net: base.graft([candidate for candidate in candidates if candidate.net == net])
               for net, base in nets.items()}
    return solver.solve(grafted, block["amps"], SCENARIOS, block["counted"], block["standard"])


def largest_difference(first, second):
    assert (np.isnan(first.drop) == np.isnan(second.drop)).all()
    return float(np.nanmax(np.abs(first.drop - second.drop)))


# slack guard

def guard_case(block):
    stacks = synthetic.stack_candidates(block["info"], block["arrays"], "VDD")
    cases = {
        "crossing": ({"n_slow": 0.1}, [], ()),
        "short_run": ({"n_slow": 0.99}, [], ()),
        "at_limit": ({"n_slow": 1.0}, [], ("n_slow",)),
        "long_run": ({"n_slow": 3.0}, [], ("n_slow",)),
        "rips": ({}, ["n_slow"], ("n_slow",)),
        "crosses_and_rips": ({"n_slow": 0.1}, ["n_slow"], ("n_slow",)),
        "fast_neighbour": ({"n_fast": 5.0}, [], ()),
        "fast_rip": ({}, ["n_fast"], ()),
        "fast_and_slow": ({"n_fast": 5.0, "n_slow": 1.5}, [], ("n_slow",)),
        "crosses_slow_beside_fast": ({"n_fast": 5.0, "n_slow": 0.2}, [], ()),
        "beside_edge": ({"n_edge": 5.0}, [], ()),
        "crosses_clock": ({"clock": 0.3}, [], ()),
        "beside_clock": ({"clock": 1.2}, [], ("clock",)),
        "rips_clock": ({}, ["clock"], ("clock",)),
    }
    candidates = [dataclasses.replace(stack, id=name, neighbours=dict(neighbours), rips=list(rips))
                  for stack, (name, (neighbours, rips, _)) in zip(stacks, cases.items())]
    expected = {name: nets for name, (_, _, nets) in cases.items() if nets}
    return candidates, expected


# The driver guards a clock net by giving it a slack of -1 ns. The slack of n_edge equals the guard.
GUARD_SLACK = {**SLACK, "n_edge": GUARD_NS, "clock": -1.0}


def test_slack_guard_refuses_rips_and_long_coupling_but_not_short_crossings(block):
    candidates, expected = guard_case(block)
    chooser = selection(block, candidates, slack=GUARD_SLACK, batches=0)
    assert chooser.refused == {name: "timing" for name in expected}

    result = chooser.run()
    assert result.refused == {name: "timing" for name in expected}
    assert not set(result.chosen) & set(expected)

    records = {record.candidate: record for record in chooser.refusals()}
    assert set(records) == set(expected)
    for name, record in records.items():
        assert record.reason == "timing" and record.nets == expected[name]

    chooser.set_slack({"n_slow": 0.5, "n_fast": 0.5, "clock": 0.5})
    assert chooser.refused == {}


def crossing_pool(block):
    """Straps over the whole block, every one crossing n_slow by a short overlap."""
    info = block["info"]
    straps = (synthetic.strap_candidates(info, "VDD", step=1350)
              + synthetic.strap_candidates(info, "VSS", step=1350))
    overlaps = (0.12, 0.2, 0.25, 0.31)
    return [dataclasses.replace(strap, neighbours={"n_slow": overlaps[number % len(overlaps)]})
            for number, strap in enumerate(straps)]


def coupled(candidates, chosen, net="n_slow"):
    by_id = {candidate.id: candidate for candidate in candidates}
    return sum(by_id[key].neighbours.get(net, 0.0) for key in chosen)


@pytest.mark.parametrize("phase", [{}, {"bulk_batch": 64, "batch_max": 8}], ids=["batches", "bulk"])
def test_crossings_of_one_guarded_net_share_one_budget(block, phase):
    candidates = crossing_pool(block)
    result = selection(block, candidates, slack=SLACK, batches=20, **phase).run()
    total = coupled(candidates, result.chosen)
    assert len(result.chosen) >= 2
    assert total < 1.0
    assert result.refused == {}

    # selection ends because no further crossing fits
    left = [candidate.neighbours["n_slow"] for candidate in candidates if candidate.id not in result.chosen]
    assert result.stop == "exhausted"
    assert total + min(left) >= 1.0

    unlimited = selection(block, candidates, slack=SLACK, batches=20, beside_um=1e9, **phase).run()
    assert len(unlimited.chosen) > len(result.chosen)
    assert coupled(candidates, unlimited.chosen) >= 1.0


def test_fixing_cells_after_selection_keeps_the_coupling_budget(block):
    # With no rounds, every candidate in the output comes from fixing the cells over the budget. Four crossings
    # within n_slow's 1 um bring the hot group from 66.7 to 61.7 mV.
    candidates = crossing_pool(block)
    result = selection(block, candidates, slack=SLACK, batches=0, budget_v=0.062).run()
    assert any(proof.verdict == "fixed" for proof in result.proofs)
    total = coupled(candidates, result.chosen)
    assert total < 1.0


def test_group_fixed_only_over_a_coupling_budget_is_a_timing_trade_off(block):
    # At 60 mV the hot group needs thirteen more crossings of n_slow, 2.6 um beyond its budget: its proof state
    # holds them and brings every cell under 60 mV. The cells that the four crossings within the budget already
    # fix are kept fixed; the others, up to 66.7 mV, are a timing trade-off with n_slow's figures.
    candidates = crossing_pool(block)
    result = selection(block, candidates, slack=SLACK, batches=0, budget_v=0.060).run()
    assert {proof.verdict for proof in result.proofs} == {"timing", "fixed"}
    [proof] = [proof for proof in result.proofs if proof.verdict == "timing"]
    assert proof.proof_v <= 0.060 < proof.allowed_v < proof.before_v
    assert proof.kinds["coupling"] > 0 and proof.kinds["guard"] == 0
    [trade] = proof.trade
    assert trade.net == "n_slow" and trade.slack_ns == SLACK["n_slow"] and trade.budget_um == 1.0
    assert trade.added_um + sum(candidate.neighbours["n_slow"] for candidate in candidates
                                if candidate.id in proof.allowed) >= 1.0
    assert coupled(candidates, result.chosen) < 1.0
    assert (result.solution.drop[proof.instances] > 0.060).any(axis=1).all()


def test_failed_retiming_halves_the_budget_of_its_nets(block):
    candidates = crossing_pool(block)

    # first round, then its revert as the driver does it
    chooser = selection(block, candidates, slack=SLACK, batches=20)
    first = chooser.run().chosen
    assert 0.5 <= coupled(candidates, first) < 1.0
    chooser.tighten(["n_slow"])
    chooser.remove([key for key in first if "n_slow" in chooser.candidates[key].neighbours])
    chooser.set_slack(SLACK)
    second = chooser.run().chosen
    assert 0.0 < coupled(candidates, second) < 0.5

    # the same revert without halving takes more
    control = selection(block, candidates, slack=SLACK, batches=20)
    control_first = control.run().chosen
    control.remove([key for key in control_first if "n_slow" in control.candidates[key].neighbours])
    control.set_slack(SLACK)
    assert coupled(candidates, control.run().chosen) >= 0.5

    # two failed rounds quarter the budget
    twice = selection(block, candidates, slack=SLACK, batches=20)
    twice.tighten(["n_slow"])
    twice.tighten(["n_slow"])
    twice.set_slack(SLACK)
    assert twice.refused == {candidate.id: "timing" for candidate in candidates
                             if candidate.neighbours["n_slow"] >= 0.25}
    assert 0.0 < coupled(candidates, twice.run().chosen) < 0.25


# bulk phase with grafting

def test_bulk_phase_keeps_large_batches_and_reports_the_exact_build(block):
    candidates = pool(block)
    settings = {"batches": 8, "batch": 4, "batch_max": 8, "bulk_batch": 32, "bulk_max": 64, "graft": True}
    chooser = selection(block, candidates, **settings)
    result = chooser.run()

    assert len(result.chosen) > settings["batch_max"]
    assert max(len(record.added) for record in result.rounds) > settings["batch_max"]
    assert len(set(result.chosen)) == len(result.chosen)

    by_id = {candidate.id: candidate for candidate in candidates}
    chosen = [by_id[key] for key in result.chosen]
    built, exact = exact_solution(block, chosen)
    assert largest_difference(result.solution, exact) <= 1e-9
    for net, rebuilt in built.items():
        assert np.allclose(result.solution.worst(net)[0], exact.worst(net)[0], rtol=0, atol=1e-9)
        assert result.networks[net].nodes == rebuilt.nodes
        assert set(result.networks[net].added) == set(rebuilt.added)
        assert np.nanmax(np.abs(result.solution.node_drop[net] - exact.node_drop[net])) <= 1e-9

    # the graft of the same metal is measurably off, so the check above tells the two builds apart
    assert largest_difference(grafted_solution(block, chosen), exact) > 1e-6


# stamps in workers

def tagged_stamp(original):
    def stamp(self, candidate):
        result = original(self, candidate)
        result.process = os.getpid()
        return result
    return stamp


def test_stamps_from_workers_equal_serial_stamps(block, monkeypatch):
    monkeypatch.setattr(network.Network, "stamp", tagged_stamp(network.Network.stamp))
    candidates = pool(block)
    assert len(candidates) > 200

    stamps, chosen = {}, {}
    for workers in (1, 2):
        chooser = selection(block, candidates, batches=1, workers=workers)
        chosen[workers] = chooser.run().chosen
        stamps[workers] = chooser.stamps
        assert set(stamps[workers]) == {candidate.id for candidate in candidates}

    parent = os.getpid()
    assert {stamp.process for stamp in stamps[1].values()} == {parent}
    processes = {stamp.process for stamp in stamps[2].values()}
    assert parent not in processes and 1 <= len(processes) <= 2

    for key, serial in stamps[1].items():
        forked = stamps[2][key]
        assert forked.candidate == serial.candidate == key
        assert np.array_equal(forked.ports, serial.ports)
        for name in ("weights", "first_order", "exact"):
            np.testing.assert_allclose(getattr(forked, name), getattr(serial, name), rtol=1e-12, atol=0)
        assert forked.attached == serial.attached
        assert tuple(forked.splits) == tuple(serial.splits)
    assert chosen[2] == chosen[1]
