from pdnaugment import driver, timing

GUARD_NS = 0.010
ROLES = {"setup": "setup", "hold": "hold"}


def timed(slacks):
    """One mode at one corner with the given endpoint slacks, {(kind, pin): ns}, each path through the net n_PIN."""
    endpoints = {(kind, pin): timing.Endpoint(kind, ROLES[kind], pin, slack, "launch/Q") for (kind, pin), slack in slacks.items()}
    worst = {side: min([slack for (kind, _), slack in slacks.items() if timing.KINDS[kind] == side], default=None)
             for side in timing.SIDES}
    paths = {(timing.KINDS[kind], pin): [f"n_{pin.split('/')[0]}"] for kind, pin in slacks}
    return timing.Timing("func", "slow", endpoints, worst, paths, {}, {"max_slew": {}, "max_capacitance": {}, "max_fanout": {}}, {})


def decide(reference, state):
    """(kept, traced nets) of a round whose state times as given against the reference."""
    reference, state = {("func", "slow"): timed(reference)}, {("func", "slow"): timed(state)}
    comparison = timing.compare(state, reference, GUARD_NS)
    return comparison.holds, driver._traced_nets(comparison, state, reference)


START = {("setup", "a/D"): -0.0100, ("setup", "c/D"): 0.2000, ("hold", "a/D"): 0.0200, ("hold", "b/D"): 0.00005}


def test_unchanged_state_is_kept():
    assert decide(START, START) == (True, set())


def test_hold_endpoint_newly_failing_by_a_tenth_of_a_picosecond_is_reverted():
    kept, nets = decide(START, {**START, ("hold", "b/D"): -0.0001})
    assert not kept and nets == {"n_b"}


def test_one_more_failing_endpoint_is_reverted():
    # the check already fails at d, so its total may not fall, but b newly fails by 0.1 ps
    start = {**START, ("hold", "d/D"): -0.0002}
    kept, nets = decide(start, {**start, ("hold", "b/D"): -0.0001})
    assert not kept and nets == {"n_b"}


def test_newly_failing_endpoint_is_reverted_while_another_recovers():
    start = {**START, ("hold", "d/D"): -0.0002}
    kept, nets = decide(start, {**start, ("hold", "b/D"): -0.0001, ("hold", "d/D"): 0.0001})
    assert not kept and nets == {"n_b"}


def test_worst_slack_half_a_picosecond_worse_is_reverted():
    kept, nets = decide(START, {**START, ("setup", "a/D"): -0.0105})
    assert not kept and nets == {"n_a"}


def test_total_negative_slack_half_a_picosecond_worse_is_reverted():
    start = {**START, ("setup", "e/D"): -0.0050}
    kept, nets = decide(start, {**start, ("setup", "a/D"): -0.0095, ("setup", "e/D"): -0.0060})
    assert not kept and nets == {"n_e"}


def test_positive_worst_slack_may_fall_by_less_than_a_picosecond():
    start = {("setup", "a/D"): 0.0120, ("hold", "b/D"): 0.0200}
    assert decide(start, {**start, ("setup", "a/D"): 0.0115})[0]
    kept, nets = decide(start, {**start, ("setup", "a/D"): 0.0108})
    assert not kept and nets == {"n_a"}


def test_figures_name_the_rule_that_failed():
    reference, state = {("func", "slow"): timed(START)}, {("func", "slow"): timed({**START, ("hold", "b/D"): -0.0001})}
    bad = [row[2] for row in timing.compare(state, reference, GUARD_NS).figures if row[5]]
    assert bad == ["hold_new_failures", "hold_wns_ns", "hold_tns_ns", "hold_failing"]
