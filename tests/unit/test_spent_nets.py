"""Signal nets with no more than a picosecond of setup, hold or slew margin get no coupling budget and are guarded
(specification, "Timing")."""
from types import SimpleNamespace

from pdnaugment import driver
from pdnaugment.timing import Timing


def timed(corner, nets=None, near=None):
    return Timing("func", corner, {}, {}, {}, dict(nets or {}), {}, {}, near=dict(near or {}))


def signal(name, kind="SIGNAL"):
    return {"name": name, "type": kind, "protected": False, "sinks": []}


SNAPSHOT = SimpleNamespace(nets=[signal(name) for name in ("late", "early", "slewed", "easy", "near_ok", "spare")]
                           + [signal("clk", "CLOCK")])
REFERENCE = {
    ("func", "slow"): timed("slow", {"late": (0.0005, 0.2), "early": (0.3, 0.05), "easy": (0.002, 0.004),
                                     "spare": (None, None), "clk": (-0.01, -0.06)}),
    ("func", "fast"): timed("fast", {"early": (0.4, -0.0693), "easy": (0.05, 0.0011)},
                            near={"slewed": 0.000064, "near_ok": 0.012}),
}


def test_spent_nets_are_those_with_a_picosecond_or_less():
    assert driver._spent_nets(SNAPSHOT, REFERENCE) == {"late", "early", "slewed"}


def test_spent_nets_get_no_budget_and_the_rest_keep_theirs():
    budgets = driver._budgets(SNAPSHOT, REFERENCE, 1.0)
    assert {net: budgets[net] for net in ("late", "early", "slewed")} == {"late": 0.0, "early": 0.0, "slewed": 0.0}
    assert "easy" not in budgets and "near_ok" not in budgets and "spare" not in budgets


def test_spent_nets_are_guarded():
    run = SimpleNamespace(timing={"guard_ns": 0.010})
    slack = driver._guard_slack(run, SNAPSHOT, REFERENCE)
    guarded = {net for net, value in slack.items() if value < run.timing["guard_ns"]}
    # a hold-only net is guarded only by this rule: its setup slack is large
    assert {"late", "early", "slewed"} <= guarded
