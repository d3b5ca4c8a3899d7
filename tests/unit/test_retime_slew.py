from types import SimpleNamespace

from pdnaugment import driver, select, timing
from pdnaugment.model import Candidate

GUARD_NS = 0.010
SNAPSHOT = SimpleNamespace(nets=[])

# Three nets near the slew limit in the input, at 10, 20 and 25 ps of slew slack
NEAR = {"n_slow": 0.010, "n_a": 0.020, "n_b": 0.025}


def timed(near, violators=(), mode="func", corner="slow"):
    """One mode at one corner with no timed endpoint, the given nets near the slew limit and the given pins over it."""
    limits = {"max_slew": dict(violators), "max_capacitance": {}, "max_fanout": {}}
    # the pins of u_NAME lie on n_NAME
    pins = {pin: "n_" + pin.split("/")[0].removeprefix("u_") for pin in limits["max_slew"]}
    return timing.Timing(mode, corner, {}, {"max": None, "min": None}, {}, {}, limits, {}, set(), dict(near), {}, pins)


def candidate(key, neighbours=None, rips=(), beside=None):
    return Candidate(key, "VDD", [], [], rips=list(rips), neighbours=dict(neighbours or {}), beside=dict(beside or {}))


def selection(chosen, guarded):
    """A selection that holds the chosen candidates, with the guarded nets at the default budget of 1 um."""
    state = select.Selection.__new__(select.Selection)
    state.settings = SimpleNamespace(beside_um=1.0, guard_ns=GUARD_NS)
    state.candidates = {one.id: one for one in chosen}
    state.chosen = [one.id for one in chosen]
    state.budgets, state.factors, state.tight, state.guarded = {}, {}, set(), set(guarded)
    return state


def culprits(reference, state, chosen, among=None):
    """(culprits, traced nets, port clock nets, selection, log lines) of a state timed as given."""
    comparison = timing.compare(state, reference, GUARD_NS)
    assert not comparison.holds
    guarded = {net for timed in reference.values() for net in timed.near}
    trimmed = selection(chosen, guarded)
    lines = []
    found, nets, ported = driver._culprits(comparison, state, reference, SNAPSHOT, trimmed, chosen, lines.append,
                                           among=among)
    return set(found), nets, ported, trimmed, lines


# A new violator on n_slow, while n_a and n_b keep their slew slack
REFERENCE = {("func", "slow"): timed(NEAR)}
VIOLATED = {("func", "slow"): timed({**NEAR, "n_slow": -0.0005}, {"u_slow/A": -0.0005})}

# 0.9 um beside n_slow, under its 1 um budget but over the halved one
TRIMMED = [candidate("c_most", {"n_slow": 0.35}), candidate("c_next", {"n_slow": 0.30}),
           candidate("c_least", {"n_slow": 0.25}), candidate("c_a", {"n_a": 0.6}),
           candidate("c_b", {"n_b": 0.3, "n_far": 2.0}), candidate("c_far", {"n_far": 0.5})]


def test_new_slew_violator_trims_its_net_to_the_halved_budget_most_coupled_first():
    found, nets, ported, state, lines = culprits(REFERENCE, VIOLATED, TRIMMED)

    # 0.35 um out leaves 0.55 um, still over 0.5 um, and 0.30 um more leaves 0.25 um
    assert found == {"c_most", "c_next"}
    assert state.budgets["n_slow"] == 0.5
    assert state._budget("n_a") == 1.0 and state._budget("n_b") == 1.0
    assert "n_a" not in state.tight and "n_b" not in state.tight

    # The caller protects nets and ported with slack -1, and a slew comes from the load.
    assert "n_slow" not in nets | ported
    assert nets == set() and ported == set()
    assert any("slew limits: 1 nets" in line and "2 candidates go" in line for line in lines)


def test_net_absent_from_the_input_near_list_counts_as_fallen():
    reference = {("func", "slow"): timed({"n_a": 0.020, "n_b": 0.025})}
    found, nets, ported, state, _ = culprits(reference, VIOLATED, TRIMMED)
    assert found == {"c_most", "c_next"}
    assert state.budgets["n_slow"] == 0.5
    assert nets | ported == set()


def test_near_net_that_lost_slew_slack_without_violating_is_trimmed_too():
    # n_a fell from 20 to 15 ps without crossing the limit while n_slow newly violates
    state = {("func", "slow"): timed({**NEAR, "n_slow": -0.0005, "n_a": 0.015}, {"u_slow/A": -0.0005})}
    chosen = [*TRIMMED[:3], candidate("c_a", {"n_a": 0.6}), candidate("c_a2", {"n_a": 0.2}),
              candidate("c_b", {"n_b": 0.3})]
    found, nets, _, selection_state, _ = culprits(REFERENCE, state, chosen)

    # n_a at 0.8 um against its halved 0.5 um loses c_a alone
    assert found == {"c_most", "c_next", "c_a"}
    assert selection_state.budgets == {"n_slow": 0.5, "n_a": 0.5}
    assert nets == set()


def test_chosen_metal_under_the_halved_budget_reverts_every_candidate_beside_the_net():
    chosen = [candidate("c_strap", {"n_slow": 0.2}), candidate("c_rips", rips=["n_slow"]),
              candidate("c_wiring", beside={"n_slow": 0.1}), candidate("c_a", {"n_a": 0.6}),
              candidate("c_b", {"n_b": 0.3})]
    found, nets, ported, state, lines = culprits(REFERENCE, VIOLATED, chosen)

    assert found == {"c_strap", "c_rips", "c_wiring"}
    assert state.budgets["n_slow"] == 0.5
    assert nets | ported == set()
    assert any("3 candidates go" in line for line in lines)


def test_trial_round_trims_only_its_own_candidates():
    # c_most belongs to the accepted state, so it counts against the budget but stays
    found, nets, _, state, _ = culprits(REFERENCE, VIOLATED, TRIMMED, among={"c_next", "c_least", "c_a", "c_b"})

    # 0.30 um out leaves 0.60 um, and 0.25 um more leaves 0.35 um
    assert found == {"c_next", "c_least"}
    assert state.budgets["n_slow"] == 0.5
    assert nets == set()


def test_trial_round_under_the_halved_budget_reverts_only_its_own_candidates():
    chosen = [candidate("c_accepted", {"n_slow": 0.2}), candidate("c_tried", {"n_slow": 0.1}),
              candidate("c_tried_a", {"n_a": 0.2})]
    found, nets, _, _, _ = culprits(REFERENCE, VIOLATED, chosen, among={"c_tried", "c_tried_a"})
    assert found == {"c_tried"}
    assert nets == set()


def test_slew_figure_that_held_in_another_mode_and_corner_pulls_in_none_of_its_nets():
    # n_shared is near the limit in both. It held in func at slow, which fails on n_slow, and lost slew slack in
    # aux at fast, where no pin newly violates.
    reference = {("func", "slow"): timed({**NEAR, "n_shared": 0.012}),
                 ("aux", "fast"): timed({"n_shared": 0.020, "n_fast": 0.022}, mode="aux", corner="fast")}
    state = {("func", "slow"): timed({**NEAR, "n_shared": 0.012, "n_slow": -0.0005}, {"u_slow/A": -0.0005}),
             ("aux", "fast"): timed({"n_shared": 0.004, "n_fast": 0.018}, mode="aux", corner="fast")}
    chosen = [*TRIMMED[:3], candidate("c_shared", {"n_shared": 0.8}), candidate("c_fast", {"n_fast": 0.9})]
    found, nets, ported, selection_state, _ = culprits(reference, state, chosen)

    assert found == {"c_most", "c_next"}
    assert selection_state.budgets == {"n_slow": 0.5}
    assert nets | ported == set()


def test_new_violator_net_is_traced_where_another_of_its_pins_already_violated():
    # u_slow/B already broke the limit by 5 ps in the input, so the net's worst slew slack stands while u_slow/A
    # newly violates. A state that fails with no culprit ends the rounds.
    reference = {("func", "slow"): timed({**NEAR, "n_slow": -0.005}, {"u_slow/B": -0.005})}
    state = {("func", "slow"): timed({**NEAR, "n_slow": -0.005}, {"u_slow/B": -0.005, "u_slow/A": -0.0005})}
    found, nets, ported, selection_state, _ = culprits(reference, state, TRIMMED)

    assert found == {"c_most", "c_next"}
    assert selection_state.budgets == {"n_slow": 0.5}
    assert nets | ported == set()
