import json
import time

import numpy as np
import pytest

from conftest import gcd_run, pdnaugment, sha256, tree_state, write_run
from pdnaugment import cli, driver, network, select
from test_input_errors import assert_refused, prepare, set_key
from test_selection_bulk import SCENARIOS as BULK_SCENARIOS, block, pool  # noqa: F401 (block is a fixture)
from test_selection_widen import CELLS, SCENARIOS, SIBLINGS, clashing, currents, geometry


class SlowClock:
    """time.monotonic of a machine so loaded that every reading lies ten minutes after the one before."""

    def __init__(self, step=600.0):
        self.now, self.step = 1000.0, step

    def monotonic(self):
        self.now += self.step
        return self.now


def widen_case(expired=None, **changes):
    # only the figures that every version of the selection knows, so that the same case runs on older code
    info, arrays = geometry()
    networks = network.build_supplies(info, arrays, "VDD", "VSS")
    settings = select.Settings(budget_v=0.1, target_v=0.001, floor_v=0.05e-3, **changes)
    counted = np.ones(len(CELLS), bool)
    options = {"expired": expired} if expired else {}
    return select.Selection(networks, list(SIBLINGS), currents(), SCENARIOS, arrays["inst_box"], counted, counted,
                            settings, conflicts=clashing([candidate.id for candidate in SIBLINGS]), **options)


def bulk_case(block):
    settings = select.Settings(budget_v=0.023, target_v=0.02, bulk_batch=32, bulk_max=64, batch=4, batch_max=8,
                               graft=True)
    return select.Selection(block["nets"], pool(block), block["amps"], BULK_SCENARIOS, block["arrays"]["inst_box"],
                            block["counted"], block["standard"], settings)


def outcome(result):
    """Everything of a selection's result that the driver writes or decides by."""
    return {"chosen": list(result.chosen), "stop": result.stop,
            "rounds": [(record.added, np.round(record.worst, 12).tolist(), record.note) for record in result.rounds],
            "worst": np.round(result.solution.worst()[0], 12).tolist(),
            "proofs": [(proof.verdict, sorted(int(member) for member in proof.instances), list(proof.added))
                       for proof in result.proofs]}


@pytest.mark.parametrize("case", ["widen", "bulk"])
def test_slowed_clock_gives_the_same_selection(case, block, monkeypatch):
    # A loaded machine must give the same change list as an idle one. Every reading of the slowed clock lies
    # ten minutes after the one before, so a cap on seconds ends the call after a few steps and the widening
    # pass is skipped, as in the full router's release run.
    make = (lambda: widen_case()) if case == "widen" else (lambda: bulk_case(block))
    normal = outcome(make().run())
    assert normal["stop"] in ("floor", "exhausted")
    assert normal["chosen"]
    if case == "widen":
        assert normal["chosen"] == ["t1_w216"] and normal["rounds"][-1][2] == "widened 1"
    else:
        assert any(note.startswith("bulk batch") for _, _, note in normal["rounds"])
        assert normal["proofs"]

    monkeypatch.setattr(select, "time", SlowClock())
    slowed = outcome(make().run())
    assert slowed == normal


def test_batch_cap_ends_the_batches_and_widening_still_follows():
    chooser = widen_case(batches=1)
    result = chooser.run()
    assert result.stop == "batches" and chooser.solved == 1
    assert [record.note for record in result.rounds] == ["batch of 1", "widened 1"]
    assert result.chosen == ["t1_w216"]


def test_review_cap_ends_the_batches_and_widening_still_follows():
    # One review solves the single best candidate by first-order benefit over cost, the wide strap here, so the
    # widening pass runs and finds nothing to swap.
    chooser = widen_case(reviewed=1)
    widened = []
    widen = chooser._widen
    chooser._widen = lambda: widened.append(widen()) or widened[-1]
    result = chooser.run()
    assert result.stop == "reviewed" and chooser.trials == 1
    assert [record.added for record in result.rounds] == [["t1_w216"]]
    assert widened == [0] and result.chosen == ["t1_w216"]


def test_caps_count_each_call_afresh():
    chooser = widen_case(batches=1)
    first = chooser.run()
    chooser.remove(first.chosen)
    second = chooser.run()
    assert chooser.solved == 1 and second.stop == "batches"


def test_safety_stop_in_the_selection_is_reported_and_ends_it():
    # Stopped after its first batch: the call neither widens nor proves, and it says why it stopped.
    lines = []
    chooser = widen_case(expired=lambda: chooser.solved >= 1)
    chooser.log = lines.append
    result = chooser.run()
    assert result.stop == "minutes"
    assert result.chosen == ["t1_w36"] and result.proofs == []
    assert not any(record.note.startswith("widened") for record in result.rounds)
    assert any("safety stop" in line for line in lines)

    untouched = widen_case(expired=lambda: True).run()
    assert untouched.stop == "minutes" and untouched.chosen == [] and untouched.rounds == []


# run-file keys

@pytest.mark.parametrize("key, value, words", [
    ("batches", 0, ["[limits] batches must be a positive count, not 0"]),
    ("reviewed", -5, ["[limits] reviewed must be a positive count, not -5"]),
    ("batches", 2.5, ["[limits] batches must be int, not float"]),
    ("reviewed", True, ["[limits] reviewed must be int, not bool"]),
    ("minutes", 0, ["[limits] rounds and minutes must be positive"]),
])
def test_bad_work_cap_is_refused(gcd, scratch, key, value, words):
    runfile = prepare(gcd, scratch, set_key("limits", key, value))
    before = tree_state(scratch / "out")
    result = pdnaugment("run", runfile, timeout=60)
    assert_refused(result, words, scratch, before, sha256(scratch / "inputs" / "6_final.odb"))


def test_work_caps_are_read_from_the_run_file(gcd, scratch):
    from pdnaugment import runfile

    path = prepare(gcd, scratch, lambda data: data["limits"].update(batches=7, reviewed=90))
    limits = runfile.load(path).limits
    assert (limits["batches"], limits["reviewed"]) == (7, 90)
    defaults = runfile.load(prepare(gcd, scratch / "defaults", lambda data: None)).limits
    assert (defaults["batches"], defaults["reviewed"]) == (select.Settings(0, 0).batches, select.Settings(0, 0).reviewed)


# the safety stop of a whole run

def stopped_output(out, step):
    figures = json.loads((out / "figures.json").read_text())
    stopped = figures["stopped"]
    assert stopped["reason"] == "minutes" and stopped["round"] == 1 and stopped["step"] == step, stopped
    assert figures["rounds"] == [] and figures["shapes"] == 0 and figures["vias"] == 0
    assert figures["output"] == figures["input"]
    report = (out / "hotspots.rpt").read_text().splitlines()
    assert report[2].startswith("Stopped: the run reached its safety stop of "), report[:4]
    assert "no proof was built" in report[2]
    records = [json.loads(line) for line in (out / "changes.jsonl").read_text().splitlines()]
    assert [record["type"] for record in records] == ["header"]
    assert not (out / "proofs.json").exists() and not (out / "proofs").exists()
    assert "safety stop" in (out / "run.log").read_text()


def test_run_past_its_minutes_stops_with_exit_3(gcd, scratch):
    # The input checks take longer than the 0.6 s allowed, so the run stops before its first selection. The
    # proofs of an earlier run in the same folder must not stand beside the stopped output.
    data = gcd_run(gcd, scratch)
    data["limits"]["minutes"] = 0.01
    runfile = write_run(scratch, data)
    (scratch / "out" / "proofs").mkdir(parents=True)
    (scratch / "out" / "proofs.json").write_text('{"proofs": []}\n')
    result = pdnaugment("run", runfile, timeout=300)
    assert result.code == 3, result
    stopped_output(scratch / "out", "start")


def test_safety_stop_inside_the_selection_stops_the_run(gcd, scratch, monkeypatch):
    # The run's clock jumps an hour ahead as soon as the selection has solved its first batch.
    data = gcd_run(gcd, scratch)
    data["limits"]["minutes"] = 30
    data["limits"]["benefit_floor_mv"] = 0.001
    runfile = write_run(scratch, data)
    jump = {"seconds": 0.0}
    apply = select.Selection._apply

    def applied(self, keys, note):
        jump["seconds"] = 3600.0
        return apply(self, keys, note)

    class Clock:
        @staticmethod
        def monotonic():
            return time.monotonic() + jump["seconds"]

    monkeypatch.setattr(select.Selection, "_apply", applied)
    monkeypatch.setattr(driver, "time", Clock)
    monkeypatch.setattr(driver, "CORES", 2)
    assert cli.main(["run", str(runfile)]) == 3
    assert jump["seconds"], "the selection solved no batch"
    stopped_output(scratch / "out", "selection")
