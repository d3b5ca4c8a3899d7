import copy
import json

import pytest

from pdnaugment import changes, select
from test_selection_bulk import SCENARIOS, block, pool  # noqa: F401 (block is a fixture)

HEADER = {"type": "header", "format": 1, "dbu": 1000, "input_sha256": "0" * 64, "lef_sha256": {}, "run_sha256": None,
          "budget_mv": 33.9, "tool": "1.0", "design": "gcd", "die": [0, 0, 8574, 8574]}
STRAP = {"type": "strap", "id": 1, "candidate": "VDD:M5:12:787-7313:w24", "net": "VDD", "layer": "M5",
         "box": [1000, 787, 1024, 7313]}
DECISIONS = {"round": 2, "stop": "reverted", "reverted": ["VDD:M3:214:4036-6224:w18"], "reroute": [],
             "tightened": {"clk": 0.5, "net43": 0.25}, "scenarios": ["func-zero", "aux-zero"],
             "worst_mv": {"VDD": [2.496, 1.943], "VSS": [2.464, 1.9]}, "excess_mv": [0.0, 0.0]}


def case(block, **changes):
    settings = select.Settings(**{"budget_v": 0.023, "target_v": 0.02, "bulk_batch": 32, "bulk_max": 64, "batch": 4,
                                  "batch_max": 8, "graft": True, **changes})
    return select.Selection(block["nets"], pool(block), block["amps"], SCENARIOS, block["arrays"]["inst_box"],
                            block["counted"], block["standard"], settings)


# the header

def test_decisions_round_trip_and_a_list_without_them_still_reads(tmp_path):
    written = changes.write(tmp_path / "decided.jsonl", dict(HEADER, decisions=DECISIONS), [], [STRAP])
    assert changes.read(written).header["decisions"] == DECISIONS
    # the trial's kept candidates, which lists written before the trial lack
    tried = dict(DECISIONS, tried=[STRAP["candidate"]])
    written = changes.write(tmp_path / "tried.jsonl", dict(HEADER, decisions=tried), [], [STRAP])
    assert changes.read(written).header["decisions"]["tried"] == [STRAP["candidate"]]
    # replay reads the lists of this release that were written before the header carried decisions
    older = changes.write(tmp_path / "older.jsonl", dict(HEADER), [], [STRAP])
    assert "decisions" not in changes.read(older).header


def spoil(change):
    def edit(decisions):
        change(decisions)
        return decisions
    return edit


# case: (spoiling of the decisions, words that the error must hold)
DAMAGED = {
    "not_a_map": (lambda decisions: [decisions], "are not a map"),
    "missing": (spoil(lambda decisions: decisions.pop("tightened")), "lack tightened"),
    "unknown": (spoil(lambda decisions: decisions.update(batches=3)), "unknown fields batches"),
    "round": (spoil(lambda decisions: decisions.update(round=0)), "round is not a positive integer"),
    "stop": (spoil(lambda decisions: decisions.update(stop="time")), "stop 'time' is not one of"),
    "reverted": (spoil(lambda decisions: decisions.update(reverted="VDD:M3")), "reverted is not a list of names"),
    "factor": (spoil(lambda decisions: decisions["tightened"].update(clk=2.0)), "factors in (0, 1]"),
    "worst": (spoil(lambda decisions: decisions["worst_mv"]["VSS"].pop()), "worst_mv is not a map of nets to 2"),
    "excess": (spoil(lambda decisions: decisions.update(excess_mv=[0.0, float("nan")])), "excess_mv is not 2"),
    "tried": (spoil(lambda decisions: decisions.update(tried="VDD:M5")), "tried is not a list of names"),
}


@pytest.mark.parametrize("name", sorted(DAMAGED))
def test_damaged_decisions_are_refused(tmp_path, name):
    damage, words = DAMAGED[name]
    head = dict(HEADER, decisions=damage(copy.deepcopy(DECISIONS)))
    path = tmp_path / "damaged.jsonl"
    path.write_text(json.dumps(head) + "\n" + json.dumps(STRAP) + "\n")
    with pytest.raises(changes.ChangeListError) as error:
        changes.read(path)
    assert words in str(error.value), str(error.value)


# the stop and the kept state

@pytest.mark.parametrize("caps", [{}, {"batches": 2}])
def test_earlier_stop_stands_on_the_same_kept_state(block, caps):
    # Called again on the state where it stopped, the selection adds metal after a cap, and after the floor too,
    # since the stopped call tested the floor on grafted networks, which read worse than the exact ones.
    first = case(block, **caps)
    result = first.run()
    assert result.stop == ("floor" if not caps else "batches")
    decided = first.decisions(1, result.stop, result.chosen)
    assert changes._decisions(decided) is None

    again = case(block, **caps)
    again.preset(result.chosen)
    assert again.short_of(decided) == []
    added = set(again.run().chosen) - set(result.chosen)
    assert added, "the selection called again on the stopped state added nothing, so this case shows nothing"


def test_kept_state_that_lost_metal_falls_short(block):
    first = case(block)
    result = first.run()
    decided = first.decisions(1, result.stop, result.chosen)
    lost = case(block)
    lost.preset(result.chosen[len(result.chosen) // 2:])
    short = lost.short_of(decided)
    assert short and any(phrase.startswith("worst V") for phrase in short), short


def test_other_scenarios_fall_short(block):
    first = case(block)
    decided = dict(first.decisions(1, "floor", []), scenarios=["func-zero", "aux-zero"])
    short = first.short_of(decided)
    assert len(short) == 1 and "not the earlier run's" in short[0], short


# refusals

def test_earlier_reverts_stay_refused_when_the_guard_changes(block):
    chooser = case(block)
    keys = list(chooser.candidates)
    kept, reverted, reroute, unknown = keys[0], keys[1], keys[2], "VDD:M9:1:0-10:w80"
    chooser.preset([kept], [reverted, unknown], [reroute])
    assert chooser.chosen == [kept]
    assert chooser.refused[reverted] == "timing" and chooser.refused[reroute] == "reroute"
    assert unknown not in chooser.refused
    chooser.set_slack({})
    assert chooser.refused.get(reverted) == "timing" and chooser._kind(reverted) == "reverted"

    # a revert of the run itself is left to the guard, as before
    own = case(block)
    own.preset([reverted])
    own.remove([reverted])
    own.set_slack({})
    assert reverted not in own.refused


def test_decisions_hold_reverts_refusals_and_halved_budgets(block):
    chooser = case(block)
    keys = list(chooser.candidates)
    chooser.preset(keys[:4])
    chooser.remove([keys[0]], "timing")
    chooser.remove([keys[1]], "reroute")
    chooser.tighten(["n_slow"])
    chooser.tighten(["n_slow", "n_fast"])
    decided = chooser.decisions(3, "reverted", keys[2:4])
    assert decided["reverted"] == [keys[0]] and decided["reroute"] == [keys[1]]
    assert decided["tightened"] == {"n_fast": 0.5, "n_slow": 0.25}
    assert decided["round"] == 3 and decided["scenarios"] == SCENARIOS
    assert sorted(decided["worst_mv"]) == ["VDD", "VSS"] and len(decided["excess_mv"]) == len(SCENARIOS)

    # the next run starts with the same budgets on those nets
    resumed = case(block)
    for net, factor in decided["tightened"].items():
        resumed.tighten([net], factor)
    assert resumed._budget("n_slow") == pytest.approx(chooser._budget("n_slow"))
    assert {"n_slow", "n_fast"} <= resumed.tight
