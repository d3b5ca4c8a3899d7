from types import SimpleNamespace

import pytest

from pdnaugment import driver, select, timing
from pdnaugment.timing import Comparison, Endpoint, Worse

# Two clock trees: clk through clknet_1 and clknet_2 to the registers reg and other, clk_host through hostnet to
# host_reg. A net's sinks are the cells that it reaches, directly or through the tree below it.
SNAPSHOT = SimpleNamespace(nets=[
    {"name": "clk", "type": "CLOCK", "sinks": [["buf_1", []], ["buf_2", []], ["reg", ["q"]], ["other", ["q2"]]]},
    {"name": "clknet_1", "type": "CLOCK", "sinks": [["reg", ["q"]]]},
    {"name": "clknet_2", "type": "CLOCK", "sinks": [["other", ["q2"]]]},
    {"name": "clk_host", "type": "CLOCK", "sinks": [["host_buf", []], ["host_reg", ["hq"]]]},
    {"name": "hostnet", "type": "CLOCK", "sinks": [["host_reg", ["hq"]]]},
    {"name": "data", "type": "SIGNAL"}])
CLK_TREE = {"clk", "clknet_1", "clknet_2"}


def comparison(kind, pin, start, figure, moved=("clk",), where=("func", "slow")):
    """(comparison, state timings, reference timings) of one worse endpoint; the reference register of each clock
    in moved is another one in the state's written constraints at where. Every port counts from both clocks."""
    worse = Worse("func", "slow", kind, pin, 0.0894, 0.0881, [pin, "clknet_1", "clk"])
    end = Endpoint(kind, kind.replace("_", " "), pin, 0.0881, start)
    before = {"clk": "reg/CLK", "clk_host": "host_reg/CLK"}
    after = {"clk": "other/CLK", "clk_host": "host_reg_2/CLK"}
    ports = ("out[1]", "in[0]")

    def timed(key, registers):
        return SimpleNamespace(endpoints={(kind, pin): end}, references={port: dict(registers) for port in ports})

    keys = [("func", "slow"), ("aux", "slow")]
    reference = {key: timed(key, before) for key in keys}
    state = {key: timed(key, {clock: (after if clock in moved and key == where else before)[clock]
                              for clock in before}) for key in keys}
    return Comparison([worse], [("func", "slow", figure, 0.0894, 0.0881, True)]), state, reference


def ported(*arguments, **options):
    found = driver._port_clock_nets(*comparison(*arguments, **options), SNAPSHOT)
    return set().union(*found.values()) if found else set()


def test_output_port_check_takes_the_tree_of_the_clock_whose_reference_moved():
    assert ported("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns") == CLK_TREE


def test_input_port_path_takes_the_tree_of_the_clock_whose_reference_moved():
    assert ported("setup", "reg/D", "in[0]", "setup_wns_ns") == CLK_TREE


def test_port_check_whose_reference_stood_takes_none():
    # Mutation caught: a failing port check that takes every clock net whatever moved (the rule before), which on
    # the revised router's first reapply round halved 460 clock nets.
    assert ported("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns", moved=()) == set()


def test_reference_moved_in_another_mode_or_corner_takes_none():
    assert ported("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns", where=("aux", "slow")) == set()


def test_clock_tree_whose_reference_moved_alone_is_halved():
    # Both clocks' reference registers moved, but the failing port counts from clk only in the written constraints
    # here, so clk_host's tree, which cannot move that reference, keeps its budgets. Mutation caught: a tree that
    # takes every clock net of the snapshot (clk_host's 48 nets on the revised router).
    found, state, reference = comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns",
                                         moved=("clk", "clk_host"))
    for timed in (*state.values(), *reference.values()):
        for registers in timed.references.values():
            registers.pop("clk_host")
    assert driver._port_clock_nets(found, state, reference, SNAPSHOT) == {"clk": CLK_TREE}


def test_each_moved_clock_takes_its_own_tree():
    found = driver._port_clock_nets(*comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns",
                                                moved=("clk", "clk_host")), SNAPSHOT)
    assert found == {"clk": CLK_TREE, "clk_host": {"clk_host", "hostnet"}}


def test_reference_register_outside_every_tree_takes_every_clock_net():
    found, state, reference = comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns")
    state["func", "slow"].references["out[1]"]["clk"] = "unknown/CLK"
    reference["func", "slow"].references["out[1]"]["clk"] = "lost/CLK"
    lines = []
    trees = driver._port_clock_nets(found, state, reference, SNAPSHOT, lines.append)
    assert trees == {"clk": CLK_TREE | {"clk_host", "hostnet"}}
    assert lines and "every clock net" in lines[0]


def test_register_path_takes_none():
    assert ported("setup", "reg/D", "other/CLK", "setup_wns_ns") == set()


def test_passing_figure_takes_none():
    worse, state, reference = comparison("output_hold", "out[1]", "reg/CLK", "output_hold_worst_ns")
    worse.figures[0] = (*worse.figures[0][:5], False)
    assert driver._port_clock_nets(worse, state, reference, SNAPSHOT) == {}


def test_written_constraints_give_each_port_its_clock_and_reference_register(tmp_path):
    # write_sdc's lines, as the revised router's timing sessions wrote them
    path = tmp_path / "timing_func_slow.sdc"
    path.write_text(
        "set_input_delay 0.340000 -clock [get_clocks {clk_router}] -max -add_delay -reference_pin "
        "[get_pins {core.store[5][31]$_DFFE_PP_/CLK}] [get_ports {e_in_flit[0]}]\n"
        "set_output_delay 0.000000 -clock [get_clocks {clk_host}] -min -add_delay\\\n"
        "    -reference_pin [get_pins {ni.store[2][6]$_DFFE_PP_/CLK}] [get_ports {host_rsp[3]}]\n"
        "set_output_delay 0.100000 -clock [get_clocks clk] [get_ports {plain_out}]\n"
        "set_input_delay 0.100000 -clock [get_clocks clk] [get_pins {u1/A}]\n"
        "set_max_delay -ignore_clock_latency 0.85 -from [get_clocks {clk_host}]\n")
    assert timing.read_references(path) == {"e_in_flit[0]": {"clk_router": "core.store[5][31]$_DFFE_PP_/CLK"},
                                            "host_rsp[3]": {"clk_host": "ni.store[2][6]$_DFFE_PP_/CLK"},
                                            "plain_out": {"clk": None}}
    path.write_text("set_output_delay 0.1 -clock [get_clocks {clk}] -reference_pin [get_pins] [get_ports {out}]\n")
    with pytest.raises(ValueError, match="cannot read the clock, reference pin and ports"):
        timing.read_references(path)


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
