import json

import pytest

from pdnaugment import bars, proofs

VARIANTS = ["func-zero", "func-upper", "aux-zero", "aux-upper"]
BUDGET = 33.9


def judged_run(folder, drops):
    """An ir run as signoff writes it: the power report's cells and both nets' voltage files."""
    (folder / "power").mkdir(parents=True)
    (folder / "ir").mkdir()
    rows = ["instance\tcell"] + [f"{name}\tNAND2x1_ASAP7_75t_R" for name in drops]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "ir" / "VDD.voltage.csv").write_text(
        "Instance,Voltage\n" + "".join(f"{name},{0.70 - value / 1e3:.6f}\n" for name, value in drops.items()))
    (folder / "ir" / "VSS.voltage.csv").write_text("Instance,Voltage\n" + "".join(f"{name},0.0\n" for name in drops))


def index(**proof):
    entry = {"name": "proof1", "group": 1, "verdict": "unfixable", "database": "proofs/proof1/augmented.odb",
             "left_out": 0, "model_mv": {"output": 40.0, "proof": 38.0},
             "cells": [{"instance": "a"}, {"instance": "b"}, {"instance": "c"}]}
    entry.update(proof)
    return {"proofs": [entry, {"name": None, "group": 2, "verdict": "timing", "database": None, "left_out": 0,
                               "model_mv": {"output": 35.0, "proof": 33.0}, "cells": [{"instance": "d"}]}]}


@pytest.fixture
def output():
    # 20,000 standard cells allow two listed ones; a, b, d and e are over the budget in func-upper
    drops = {f"cell{number}": 10.0 for number in range(20000)}
    drops.update(a=40.0, b=36.0, c=20.0, d=35.0, e=34.5)
    return {variant: dict(drops) if variant == "func-upper" else {name: 10.0 for name in drops}
            for variant in VARIANTS}


@pytest.fixture
def runs(tmp_path):
    # the proof state keeps a over the budget in aux-upper only and brings b and c under it everywhere
    for variant in VARIANTS:
        judged_run(tmp_path / f"proof1-{variant}", {"a": 39.0 if variant == "aux-upper" else 30.0, "b": 33.0, "c": 12.0})
    return tmp_path


def test_judged_proof_lists_only_cells_it_leaves_over_the_budget(output, runs):
    listed, table, limit = bars.judged_proofs(index(), runs, VARIANTS, output, BUDGET)
    assert limit == 2
    assert listed == ["a"]
    assert table[0][0] == "proof1" and table[0][2].startswith("judged, 1 of its cells")
    assert "no database written" in table[1][2]


def test_incomplete_proof_state_lists_no_cell(output, runs):
    listed, table, _ = bars.judged_proofs(index(left_out=3), runs, VARIANTS, output, BUDGET)
    assert listed == []
    assert "not a proof" in table[0][2]


def test_proof_state_without_every_variant_is_not_judged(output, runs):
    (runs / "proof1-aux-upper" / "ir" / "VSS.voltage.csv").unlink()
    listed, table, _ = bars.judged_proofs(index(), runs, VARIANTS, output, BUDGET)
    assert listed == []
    assert table[0][2] == "not judged" and "aux-upper" in table[0][3]


def test_listed_cells_stop_at_the_count(output, runs):
    # every cell of the proof stays over the budget, but 20,000 standard cells allow only two
    for variant in VARIANTS:
        for name in ("VDD", "VSS"):
            (runs / f"proof1-{variant}" / "ir" / f"{name}.voltage.csv").unlink()
        (runs / f"proof1-{variant}" / "ir" / "VDD.voltage.csv").write_text("Instance,Voltage\na,0.66\nb,0.66\nc,0.66\n")
        (runs / f"proof1-{variant}" / "ir" / "VSS.voltage.csv").write_text("Instance,Voltage\na,0.0\nb,0.0\nc,0.0\n")
    entry = index()
    entry["proofs"][0]["cells"] += [{"instance": "e"}]
    listed, _, limit = bars.judged_proofs(entry, runs, VARIANTS, output, BUDGET)
    assert limit == 2 and listed == ["a", "b"]


def test_limit_is_the_specifications_count():
    assert [bars.unfixable_limit(count) for count in (6443, 9999, 10000, 45000, 49999, 60000)] == [0, 0, 1, 4, 4, 5]
    assert proofs.unfixable_limit(45000) == bars.unfixable_limit(45000)


def test_names_lists_the_written_proof_states(tmp_path, capsys):
    (tmp_path / "proofs.json").write_text(json.dumps(index()))
    assert proofs.main(["names", str(tmp_path)]) == 0
    assert capsys.readouterr().out.split() == ["proof1"]
    assert proofs.main(["names", str(tmp_path / "missing")]) == 2


def test_names_by_verdict_gives_the_trade_off_states(tmp_path, capsys):
    written = index()
    trade = dict(written["proofs"][0], name="trade1", group=2, verdict="timing",
                 database="proofs/trade1/augmented.odb")
    written["proofs"].append(trade)
    (tmp_path / "proofs.json").write_text(json.dumps(written))
    assert proofs.main(["names", str(tmp_path), "--verdict", "timing"]) == 0
    assert capsys.readouterr().out.split() == ["trade1"]
    assert proofs.main(["names", str(tmp_path)]) == 0
    assert capsys.readouterr().out.split() == ["proof1", "trade1"]


def test_proof_change_list_puts_each_reroute_after_its_candidate(tmp_path):
    # The output's list, then the proof's candidates; a reroute's wiring follows the records of the candidate
    # that ripped its net, and the router's new via definition joins the list's.
    from types import SimpleNamespace

    from pdnaugment import changes
    from pdnaugment.model import Candidate, Strap, Via

    def candidate(name, x):
        return Candidate(name, "VDD", [Strap("VDD", "M5", (x, 0, x + 24, 5400))],
                         [Via("VDD", "VIA45", (x + 12, 100), "M4", "M5", 1), Via("VDD", "VIA45", (x + 12, 5300), "M4", "M5", 1)])

    head = {"type": "header", "format": changes.FORMAT, "dbu": 1000, "input_sha256": "0", "lef_sha256": {},
            "run_sha256": None, "budget_mv": 33.9, "tool": "test"}
    output_path = tmp_path / "output.jsonl"
    _, records = changes.candidate_records([candidate("out", 0)])
    changes.write(output_path, head, [], records)
    output = changes.read(output_path)

    via = {"name": "router_via", "cut": "V2", "bottom": "M2", "top": "M3", "cut_size": [18, 18], "cut_spacing": [36, 36],
           "rows": 1, "columns": 1, "enclosure_bottom": [0, 0], "enclosure_top": [0, 0]}
    wiring = [["path", "M2", "ROUTED"], ["point", 0, 0], ["point", 500, 0]]
    outcome = SimpleNamespace(wiring={"n1": wiring}, owner={"n1": "first"}, via_defs=[via])
    path = tmp_path / "proof.jsonl"
    proofs._write_list(path, output, [candidate("first", 1000), candidate("second", 2000)], outcome)
    written = changes.read(path)
    assert [record["candidate"] for record in written.records] == ["out"] * 3 + ["first"] * 4 + ["second"] * 3
    assert written.records[6]["type"] == "reroute" and written.records[6]["net"] == "n1"
    assert [record["name"] for record in written.via_defs] == ["router_via"]
    assert [record["id"] for record in written.records if "id" in record] == list(range(1, 10))
