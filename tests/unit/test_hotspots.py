import csv
import dataclasses
import json
import shutil

import numpy as np
import pytest

from conftest import BUILD, gcd_run, pdnaugment, sha256, write_run
from pdnaugment import hotspots, network, solver
from test_selection import A_RISERS, BUDGET, CELLS, NAMES, geometry, selection

# the specification's header and reasons
HEADER = "hotspot,scenario,net,instances,worst_instance,x_um,y_um,drop_mv,budget_mv,reason,evidence"
REASONS = {"feed", "no_track", "keep_out", "protected", "timing", "landing", "rail"}
ROW_B_UM = 10.8


def test_reasons_are_the_fixed_list():
    assert set(hotspots.REASONS) == REASONS
    assert ",".join(hotspots.HEADER) == HEADER


def start():
    info, arrays = geometry()
    networks = network.build_supplies(info, arrays, "VDD", "VSS")
    base = np.array([amps for _, _, amps in CELLS.values()])
    currents = np.stack([base, 0.8 * base], axis=1)
    counted = np.ones(len(CELLS), bool)
    solution = solver.solve(networks, currents, ["func-zero", "aux-zero"], counted, counted)
    return networks, solution, arrays


def test_cells_within_a_grid_pitch_form_one_hot_spot():
    # The four A cells stand 5 um apart (4.89 um between their boxes), inside one stock grid pitch of 5.4 um,
    # and all are over the budget; only they count here.
    networks, solution, arrays = start()
    only_a = np.array([name.startswith("a") for name in NAMES])
    solution = dataclasses.replace(solution, standard=only_a)
    found = hotspots.find(solution, networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET, 1000)
    assert len(found) == 1, f"{len(found)} hot spots for four cells within one grid pitch of each other"
    assert sorted(NAMES[int(index)] for index in found[0].instances) == ["a20000", "a25000", "a30000", "a35000"]


def test_rail_drop_gives_the_rail_reason(scratch):
    # X loses 42.2 of its 44 mV in 38 um of M2 rail, and the block has no upper mesh at all
    networks, solution, arrays = start()
    only_x = np.array([name == "x" for name in NAMES])
    solution = dataclasses.replace(solution, standard=only_x)
    found = hotspots.find(solution, networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET, 1000)
    assert [spot.reason for spot in found] == ["rail"]
    path = scratch / "hotspots.csv"
    hotspots.write_csv(path, found, arrays["inst_box"], arrays["inst_name"], BUDGET, 1000)
    lines = path.read_text().splitlines()
    assert lines[0] == HEADER
    rows = list(csv.DictReader(lines))
    assert [row["scenario"] for row in rows] == ["func-zero", "aux-zero"]
    index = NAMES.index("x")
    for column, row in enumerate(rows):
        assert row["worst_instance"] == "x" and row["reason"] == "rail" and row["instances"] == "1"
        total = solution.net_drop["VDD"][index, column] + solution.net_drop["VSS"][index, column]
        assert float(row["drop_mv"]) == pytest.approx(1e3 * total, abs=1e-3)
        assert float(row["budget_mv"]) == pytest.approx(1e3 * BUDGET)
        assert float(row["x_um"]) == pytest.approx(39.0) and float(row["y_um"]) == pytest.approx(ROW_B_UM + 0.135)


def test_report_lists_the_unfixable_cell_with_its_proof(scratch):
    result = selection(A_RISERS).run()
    info, arrays = geometry()
    found = hotspots.find(result.solution, result.networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET,
                          1000, proofs=result.proofs)
    path = scratch / "hotspots.rpt"
    hotspots.write_report(path, found, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET, 1000, result.proofs)
    text = path.read_text()
    assert "\nProofs\n" in text
    tail = text.split("\nProofs\n", 1)[1]
    unfixable = [proof for proof in result.proofs if proof.verdict == "unfixable"]
    assert unfixable, "the boxed-in cell got no unfixable proof"
    assert "Proof 1 (H1, unfixable): 2 cells, the worst x at 44.4 mV" in tail, tail
    # no candidate reaches X's path: the report says so with its drop
    assert "No legal candidate lies on their current path" in tail and "nan" not in text


@pytest.fixture(scope="module")
def analysed(gcd):
    """analyse on gcd with a budget so small that every cell is a hot spot."""
    folder = BUILD / "unit" / "test_hotspots" / "analyse"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    data = gcd_run(gcd, folder)
    data["supply"].update(budget_mv=1.0, level_above_mv=0.5)
    runfile = write_run(folder, data)
    before = sha256(folder / "inputs" / "6_final.odb")
    result = pdnaugment("analyse", runfile, timeout=300)
    return folder, result, before


def test_analyse_writes_hotspots_from_the_fixed_list(analysed):
    folder, result, before = analysed
    assert result.code == 0, result
    assert sha256(folder / "inputs" / "6_final.odb") == before
    lines = (folder / "out" / "hotspots.csv").read_text().splitlines()
    assert lines[0] == HEADER
    rows = list(csv.DictReader(lines))
    assert rows, "a 0.5 mV block budget leaves no hot spot on gcd"
    for row in rows:
        assert row["reason"] in REASONS, row
        assert row["scenario"] in {"func-zero", "func-upper", "aux-zero", "aux-upper"}, row
        assert row["net"] in {"VDD", "VSS"}
        assert float(row["budget_mv"]) == pytest.approx(0.5)
        assert float(row["drop_mv"]) > 0.5
        assert row["evidence"].strip()
    assert (folder / "out" / "hotspots.rpt").is_file()


def test_analyse_writes_figures_of_every_scenario(analysed):
    folder, result, _ = analysed
    assert result.code == 0, result
    figures = json.loads((folder / "out" / "figures.json").read_text())
    text = json.dumps(figures)
    for scenario in ("func-zero", "func-upper", "aux-zero", "aux-upper"):
        assert scenario in text, f"figures.json has no {scenario}"
    for word in ("VDD", "VSS"):
        assert word in text


def test_candidates_refused_for_slack_give_the_timing_reason():
    # X's rail drop would read "rail", but every candidate around it was refused under the timing guard and no
    # proof ran: the specification's reason is then timing, candidates refused or reverted for slack.
    networks, solution, arrays = start()
    only_x = np.array([name == "x" for name in NAMES])
    solution = dataclasses.replace(solution, standard=only_x)
    box = tuple(int(value) for value in arrays["inst_box"][NAMES.index("x")])
    refused = [hotspots.Refusal("timing", box, "M3", f"c{number}", ("slow_net",)) for number in range(3)]
    found = hotspots.find(solution, networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET, 1000,
                          refusals=refused)
    assert [spot.reason for spot in found] == ["timing"]


def test_timing_part_of_a_group_is_its_own_hot_spot_with_the_timing_reason():
    # The four A cells form one group. Its proof finds the two nearest the feed fixable only with metal refused
    # for slack, and the other two still over budget: the first two are a timing trade-off of their own.
    networks, solution, arrays = start()
    only_a = np.array([name.startswith("a") for name in NAMES])
    solution = dataclasses.replace(solution, standard=only_a)
    index = {name: NAMES.index(name) for name in NAMES}
    still = hotspots.Proof(1, np.array([index["a35000"], index["a30000"]]), "unfixable", 0.03, 0.025, 0.03, BUDGET, 3)
    trade = hotspots.Proof(2, np.array([index["a25000"], index["a20000"]]), "timing", 0.03, 0.019, 0.025, BUDGET, 3)
    found = hotspots.find(solution, networks, arrays["inst_box"], arrays["inst_name"], BUDGET, BUDGET, 1000,
                          proofs=[still, trade])
    assert len(found) == 2
    reasons = {frozenset(NAMES[int(member)] for member in spot.instances): spot.reason for spot in found}
    assert reasons[frozenset({"a20000", "a25000"})] == "timing"
    assert reasons[frozenset({"a30000", "a35000"})] != "timing"
