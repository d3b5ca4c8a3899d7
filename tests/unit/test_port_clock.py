from types import SimpleNamespace

from pdnaugment import driver, select
from pdnaugment.timing import Comparison, Endpoint, Worse

SNAPSHOT = SimpleNamespace(nets=[{"name": "clk", "type": "CLOCK"}, {"name": "clknet_1", "type": "CLOCK"},
                                 {"name": "data", "type": "SIGNAL"}])


def comparison(kind, pin, start, figure):
    worse = Worse("func", "slow", kind, pin, 0.0894, 0.0881, [pin, "clknet_1", "clk"])
    end = Endpoint(kind, kind.replace("_", " "), pin, 0.0881, start)
    timings = {("func", "slow"): SimpleNamespace(endpoints={(kind, pin): end})}
    return Comparison([worse], [("func", "slow", figure, 0.0894, 0.0881, True)]), timings


def test_output_port_check_takes_every_clock_net():
    found = driver._port_clock_nets(*comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns"), SNAPSHOT)
    assert found == {"clk", "clknet_1"}


def test_input_port_path_takes_every_clock_net():
    found = driver._port_clock_nets(*comparison("setup", "reg/D", "in[0]", "setup_wns_ns"), SNAPSHOT)
    assert found == {"clk", "clknet_1"}


def test_register_path_takes_none():
    assert driver._port_clock_nets(*comparison("setup", "reg/D", "other/CLK", "setup_wns_ns"), SNAPSHOT) == set()


def test_passing_figure_takes_none():
    worse, timings = comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns")
    worse.figures[0] = (*worse.figures[0][:5], False)
    assert driver._port_clock_nets(worse, timings, SNAPSHOT) == set()


def selection(budgets, chosen):
    state = SimpleNamespace(chosen=list(chosen), guarded=set(budgets), budgets=budgets,
                            settings=SimpleNamespace(beside_um=1.0),
                            candidates={key: SimpleNamespace(neighbours=neighbours) for key, neighbours in chosen.items()})
    state._budget = lambda net: select.Selection._budget(state, net)
    return state


def test_trim_takes_the_most_coupled_first_until_under_budget():
    state = selection({"clk": 2.0}, {"a": {"clk": 1.5}, "b": {"clk": 0.5}, "c": {"clk": 1.0}})
    assert select.Selection.over_budget(state, {"clk"}) == ["a"]


def test_trim_counts_what_already_leaves():
    state = selection({"clk": 2.0}, {"a": {"clk": 1.5}, "b": {"clk": 0.5}, "c": {"clk": 1.0}})
    assert select.Selection.over_budget(state, {"clk"}, leaving=["a"]) == []


def test_trim_leaves_other_nets_alone():
    state = selection({"clk": 5.0, "data": 0.1}, {"a": {"clk": 1.0, "data": 3.0}})
    assert select.Selection.over_budget(state, {"clk"}) == []
