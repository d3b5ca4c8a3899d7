import json

import pytest

from conftest import ROOT
from reset_cones import CheckError, Netlist, check, read_design

DESIGNS = ["router", "router_ci", "router_rev", "router_rev_ci", "scratchpad"]
PLANTED = ROOT / "tests" / "cases" / "reset_cones"


@pytest.mark.parametrize("design", DESIGNS)
def test_no_reset_reaches_a_running_register(design, tmp_path):
    result = check(ROOT / "designs" / f"{design}.json", ROOT, tmp_path)
    print(result.report())
    assert not result.violations, result.report()


# planted inputs

def test_planted_faults_are_found(tmp_path):
    result = check(PLANTED / "planted.json", ROOT, tmp_path)
    found = {(violation.reset, violation.register, violation.pin) for violation in result.violations}
    assert found == {("rst_side_n", "held", "EN"), ("rst_n", "ram (fakeram7_256x32)", "ce_in")}, result.report()
    side = next(violation for violation in result.violations if violation.reset == "rst_side_n")
    assert side.path[0] == "rst_side_n" and side.path[-1] == "side_up", result.report()


def test_planted_mend_passes(tmp_path):
    result = check(PLANTED / "planted_mended.json", ROOT, tmp_path)
    assert not result.violations, result.report()
    # each sync-assert synchroniser's first stage samples its pin, and is listed
    assert len(result.exemptions) == 2, result.report()
    assert any("side_reset.stages[0]" in line for line in result.exemptions), result.report()
    assert any("main_run.stages[0]" in line for line in result.exemptions), result.report()


# inputs on which the check cannot run

def netlist_with(cell_type, connections, directions):
    cell = {"type": cell_type, "parameters": {}, "attributes": {}, "port_directions": directions,
            "connections": connections}
    module = {"attributes": {}, "ports": {"rst_n": {"direction": "input", "bits": [2]}},
              "cells": {"odd": cell}, "netnames": {"rst_n": {"hide_name": 0, "bits": [2], "attributes": {}}}}
    return {"modules": {"top": module}}


def test_latch_fails():
    data = netlist_with("$dlatch", {"EN": [2], "D": [3], "Q": [4]}, {"EN": "input", "D": "input", "Q": "output"})
    with pytest.raises(CheckError, match="latch"):
        Netlist(data, "top", [], {})


def test_unknown_cell_fails():
    data = netlist_with("$fsm", {"CLK": [2], "ARST": [2], "CTRL_IN": [3], "CTRL_OUT": [4]},
                        {"CLK": "input", "ARST": "input", "CTRL_IN": "input", "CTRL_OUT": "output"})
    with pytest.raises(CheckError, match="unknown type"):
        Netlist(data, "top", [], {})


def test_design_without_resets_fails(tmp_path):
    design = json.loads((PLANTED / "planted.json").read_text())
    del design["reset"], design["more_resets"]
    path = tmp_path / "planted.json"
    path.write_text(json.dumps(design))
    with pytest.raises(CheckError, match="no reset"):
        read_design(path)


def test_yosys_error_fails(tmp_path):
    (tmp_path / "planted.sv").write_text("module planted (input logic clk);\n  always_ff @(posedge clk) missing <= 1;\n"
                                         "endmodule\n")
    path = tmp_path / "planted.json"
    path.write_text(json.dumps({"top": "planted", "files": ["planted.sv"], "reset": {"port": "clk"}}))
    with pytest.raises(CheckError, match="yosys failed"):
        check(path, tmp_path, tmp_path / "work")
