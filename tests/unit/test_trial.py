import copy
import json
from types import SimpleNamespace

import numpy as np
import pytest

from pdnaugment import changes, driver, runfile, timing
from pdnaugment.hotspots import Proof
from test_input_errors import prepare, set_key
from test_selection import A_RISERS, C_BRIDGE, C_RISERS, selection

# The rail case of test_selection. The A risers are chosen and stand as the accepted state. The C risers couple 2 um
# each to slow_net, which is under the slack guard, so the guard refuses them. The bridge couples to tight_net,
# whose budget the chosen a_riser_35000 already half uses, so it is over a coupling budget. The cells behind the
# busy neighbour then come under the budget only with that refused metal: a timing trade-off.
RISERS = [candidate.id for candidate in C_RISERS]
BRIDGE = C_BRIDGE.id
TRIAL = sorted([*RISERS, BRIDGE])
SLACK = {"slow_net": 0.002, "tight_net": 0.004, "clk": -1.0, "port_net": 0.3}
SNAPSHOT = SimpleNamespace(nets=[{"name": "clk", "type": "CLOCK", "sinks": [["reg", ["q"]], ["launch", ["q2"]]]},
                                 {"name": "slow_net", "type": "SIGNAL"}, {"name": "tight_net", "type": "SIGNAL"},
                                 {"name": "port_net", "type": "SIGNAL"}])


def case(**clock):
    """(selection on its accepted state, accepted candidates, proofs); clock gives the bridge and the first A riser
    that many um beside the clock net."""
    a_risers = copy.deepcopy(A_RISERS)
    a_risers[-1].neighbours = {"tight_net": 0.5, **({"clk": clock["um"]} if clock else {})}
    risers = copy.deepcopy(C_RISERS)
    for riser in risers:
        riser.neighbours = {"slow_net": 2.0}
    bridge = copy.deepcopy(C_BRIDGE)
    bridge.neighbours = {"tight_net": 0.8, **({"clk": clock["um"]} if clock else {})}
    chooser = selection(a_risers + risers + [bridge])
    chooser.set_slack(SLACK)
    chooser.run()
    assert sorted(chooser.chosen) == sorted(candidate.id for candidate in a_risers)
    found = chooser.prove(fix=False, exact=True)
    assert {proof.verdict for proof in found} >= {"timing"}
    return chooser, a_risers, found


# The timer: each endpoint loses rate ns for each um that the state's candidates couple to its sensitive nets, and
# its path holds path nets. An output port's budget counts from the clock arrival at a reference register, which
# its path does not show, and which moves from reg to launch once any metal couples to the clock.
ENDPOINTS = {
    "slow": ("setup", "r1/D", 0.004, ["slow_net"], {"slow_net"}),
    "tight": ("recovery", "r2/RN", 0.010, ["tight_net"], {"tight_net"}),
    "port": ("output_setup", "out[1]", 0.004, ["port_net"], {"clk"}),
}


def timer(rates, states):
    def timed(state_candidates):
        endpoints, paths = {}, {}
        for name, (kind, pin, slack, path, sensitive) in ENDPOINTS.items():
            loss = rates.get(name, 0.0) * sum(length for candidate in state_candidates
                                              for net, length in candidate.neighbours.items() if net in sensitive)
            start = "reg/CLK" if kind.startswith("output_") else "launch/CLK"
            endpoints[(kind, pin)] = timing.Endpoint(kind, kind.replace("_", " "), pin, round(slack - loss, 6), start)
            paths[(timing.KINDS[kind], pin)] = list(path)
        coupled = any(net == "clk" for candidate in state_candidates for net in candidate.neighbours)
        references = {"out[1]": {"clk": "launch/CLK" if coupled else "reg/CLK"}}
        return {("func", "slow"): timing.Timing("func", "slow", endpoints, {}, paths, {}, {}, {},
                                                references=references)}

    reference = timed([])

    def retime(odb_path, *arguments, **options):
        return None, timed(states[-1]), None

    return reference, retime


class Lines(list):
    """The run log's lines, without their stamps."""

    started = 0.0

    def __call__(self, line):
        self.append(line)


def trial(monkeypatch, tmp_path, chooser, accepted, found, rates=None, rounds=2, on=True, expired=lambda: False,
          stands=False):
    """driver._trial on the case with the timer above; returns (figures entry, kept, stop, states timed, causes,
    decisions written with each trial state, log)."""
    states, decisions, lines, causes = [], [], Lines(), []
    reference, retime = timer(rates or {}, states)

    def change_list(run, snapshot, chosen, path, wiring=None, decided=None):
        states.append(list(chosen))
        decisions.append(decided)
        return path

    monkeypatch.setattr(driver, "_change_list", change_list)
    monkeypatch.setattr(driver, "_apply", lambda run, path, folder, log: folder / "augmented.odb")
    monkeypatch.setattr(driver, "_modes", lambda run: [])
    monkeypatch.setattr(driver, "_libraries", lambda run: {})
    monkeypatch.setattr(timing, "retime", retime)
    run = SimpleNamespace(timing={"trial": on, "guard_ns": 0.010}, limits={"trial_rounds": rounds, "minutes": 120.0},
                          block_budget_mv=20.0)
    entry, kept, stop = driver._trial(run, tmp_path, SNAPSHOT, chooser, accepted, None, None, reference, SLACK, found,
                                      causes, (1, "exhausted"), lines, expired, stands)
    return entry, kept, stop, states, causes, decisions, lines


def ids(candidates):
    return sorted(candidate.id for candidate in candidates)


def test_trial_takes_the_guard_and_coupling_refusals_of_the_trade_offs():
    chooser, accepted, found = case()
    assert sorted(chooser.trial_candidates(found)) == TRIAL


def test_trial_leaves_out_reverted_ripping_chosen_and_conflicting_candidates():
    chooser, accepted, found = case()
    ripping = copy.deepcopy(C_RISERS[0])
    ripping.id, ripping.rips = "c_riser_ripping", ["signal_9"]
    chooser._admit([ripping], None)
    chosen = chooser.chosen[0]
    kinds = {RISERS[0]: "guard", RISERS[1]: "reverted", RISERS[2]: "free", RISERS[3]: "reroute", BRIDGE: "coupling",
             "c_riser_ripping": "guard", chosen: "guard"}
    state = list(kinds)
    proofs = [Proof(1, np.array([0]), "timing", 0.03, 0.01, 0.03, 0.02, len(state), state=state, kind_of=kinds),
              Proof(2, np.array([1]), "unfixable", 0.03, 0.025, 0.03, 0.02, 1, state=[RISERS[3]],
                    kind_of={RISERS[3]: "guard"})]
    assert chooser.trial_candidates(proofs) == [RISERS[0], BRIDGE]
    # a candidate that conflicts with one taken before it, or with a chosen one, is not taken
    chooser.conflict[BRIDGE].add(RISERS[0])
    chooser.conflict[RISERS[0]].add(BRIDGE)
    assert chooser.trial_candidates(proofs) == [RISERS[0]]
    chooser.conflict[RISERS[0]].add(chosen)
    chooser.conflict[chosen].add(RISERS[0])
    assert chooser.trial_candidates(proofs) == [BRIDGE]


def test_trial_state_whose_timing_holds_is_kept(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found)
    assert stop is None and entry["outcome"] == "kept"
    assert (entry["offered"], entry["kept"], entry["guard"], entry["coupling"]) == (5, 5, 4, 1)
    assert len(states) == 1 and ids(states[0]) == sorted(ids(accepted) + TRIAL)
    candidates, folder = kept
    assert ids(candidates) == ids(states[0]) and folder == tmp_path / "trial1"
    assert sorted(chooser.chosen) == ids(states[0])
    assert not set(TRIAL) & set(chooser.refused)
    assert entry["rounds"][0]["worse_endpoints"] == 0 and causes == []
    # reapply keeps what re-timing kept here, so the list names it
    assert decisions[0]["tried"] == TRIAL
    assert [line for line in lines if line.startswith("trial round")] == [
        "trial round 1: 5 candidates, 0 worse endpoints; timing holds, so the trial state is kept"]


def test_candidates_beside_the_worse_path_are_reverted_and_the_rest_kept(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    # 2 ps for every um beside slow_net; tight_net loses 0.65 ps with the bridge, within the 1 ps allowed
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"slow": 0.001, "tight": 0.0005})
    assert entry["outcome"] == "kept" and entry["kept"] == 1
    assert [record["reverted"] for record in entry["rounds"]] == [sorted(RISERS), []]
    assert entry["rounds"][0]["worse_endpoints"] == 1 and entry["rounds"][1]["worse_endpoints"] == 0
    assert ids(kept[0]) == sorted(ids(accepted) + [BRIDGE]) and kept[1] == tmp_path / "trial2"
    # the reverts are the re-timing's, which reapply refuses, and the second state's list says so
    assert all(chooser.refused[key] == "timing" and key in chooser.reverted for key in RISERS)
    assert decisions[1]["reverted"] == sorted(RISERS) and decisions[0]["reverted"] == []
    assert decisions[1]["tried"] == [BRIDGE]
    assert causes == [entry["rounds"][0]] and causes[0]["trial"]
    assert chooser.factors.get("slow_net") == 0.5
    assert len([line for line in lines if line.startswith("trial round")]) == 2


def test_trial_that_never_holds_leaves_the_accepted_state(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    before = chooser.solution.drop.copy()
    refused = dict(chooser.refused)
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"slow": 0.001, "tight": 0.002})
    assert entry["outcome"] == "not_kept" and kept is None and stop is None
    # both paths fail with all five, so all five go at once and nothing is left to time again
    assert [record["reverted"] for record in entry["rounds"]] == [TRIAL]
    assert sorted(chooser.chosen) == ids(accepted)
    assert np.allclose(chooser.solution.drop, before, equal_nan=True)
    assert set(TRIAL) <= set(chooser.reverted)
    assert chooser.decisions(1, "exhausted", ids(accepted))["reverted"] == TRIAL
    assert chooser.decisions(1, "exhausted", ids(accepted))["tried"] == []
    assert [key for key in refused if refused[key] == "timing"] == [key for key in RISERS]
    assert lines[-1].endswith("5 beside the worse paths are reverted, and the accepted state stands")


def test_trial_candidates_not_shown_worse_go_back_as_they_were(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"slow": 0.001}, rounds=1)
    assert entry["outcome"] == "not_kept" and len(states) == 1
    assert sorted(chooser.chosen) == ids(accepted)
    # the bridge was never beside a worse path: it is neither reverted nor refused, as before the trial
    assert BRIDGE not in chooser.reverted and BRIDGE not in chooser.refused
    assert all(key in chooser.reverted for key in RISERS)


def test_withdrawn_guard_refusals_stand_again(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"tight": 0.004}, rounds=1)
    assert entry["rounds"][0]["reverted"] == [BRIDGE]
    # the risers were never beside a worse path, so the slack guard refuses them again, and no revert names them
    assert all(chooser.refused.get(key) == "timing" and key not in chooser.reverted for key in RISERS)
    assert chooser.decisions(1, "exhausted", ids(accepted))["reverted"] == [BRIDGE]


def test_worse_path_beside_no_trial_candidate_ends_the_trial(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    # Here the accepted a_riser_35000 alone costs the recovery path 2 ps, as if extraction had moved since its
    # round. Once the bridge is reverted, no trial candidate is left beside that path.
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"tight": 0.004})
    assert entry["outcome"] == "not_kept"
    assert entry["rounds"][0]["reverted"] == [BRIDGE] and len(states) == 2
    # in the second round only the accepted a_riser_35000 lies beside tight_net, and the accepted state stands
    assert entry["rounds"][1]["reverted"] == []
    assert lines[-1].endswith("no trial candidate lies beside a worse path, so the accepted state stands")
    assert sorted(chooser.chosen) == ids(accepted)


def test_port_check_trims_only_trial_candidates(monkeypatch, tmp_path):
    chooser, accepted, found = case(um=0.9)
    # 1 ps for every um beside the clock: the accepted 0.9 um is within the rule, 1.8 um with the bridge is not
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"port": 0.001})
    assert entry["rounds"][0]["reverted"] == [BRIDGE]
    assert entry["outcome"] == "kept" and ids(kept[0]) == sorted(ids(accepted) + RISERS)
    assert set(ids(accepted)) <= set(chooser.chosen)
    assert chooser.factors.get("clk") == 0.5
    assert any(line.startswith("port checks moved") for line in lines)


def test_trial_not_kept_leaves_the_budgets_of_the_accepted_state(monkeypatch, tmp_path):
    # The accepted round had halved the clock's budget once. The trial round fails its port check, halves it again
    # and reverts the bridge, and with one trial round the accepted state stands. Mutation caught: a trial that
    # keeps its halved budgets (0.25 on the clock in the output's decisions, which reapply selects with).
    chooser, accepted, found = case(um=0.9)
    chooser.tighten(["clk"])
    before = chooser.hold_budgets()
    head = {"type": "header", "format": changes.FORMAT, "dbu": 1000, "input_sha256": "0" * 64, "lef_sha256": {},
            "run_sha256": None, "budget_mv": 20.0, "tool": "test",
            "decisions": chooser.decisions(1, "exhausted", ids(accepted))}
    via_defs, records = changes.candidate_records(accepted)
    path = changes.write(tmp_path / "changes.jsonl", head, via_defs, records)
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                {"port": 0.001, "slow": 0.001}, rounds=1)
    assert entry["outcome"] == "not_kept" and entry["rounds"][0]["reverted"] == sorted([*RISERS, BRIDGE])
    assert decisions[0]["tightened"] == {"clk": 0.5}
    assert any(line.startswith("port checks moved") for line in lines)
    assert chooser.hold_budgets() == before
    assert (chooser.factors, chooser.budgets["clk"]) == ({"clk": 0.5}, 0.5)
    driver._record_decisions(path, chooser, ids(accepted))
    decided = changes.read(path).header["decisions"]
    assert decided["tightened"] == {"clk": 0.5}
    assert decided["reverted"] == sorted([*RISERS, BRIDGE])


def test_metal_that_an_earlier_trial_kept_stays_tried():
    chooser, accepted, found = case()
    chooser.preset([BRIDGE], tried=[BRIDGE, "VDD:M5:1:0-10:w24"])
    assert chooser.decisions(1, "exhausted", [*ids(accepted), BRIDGE])["tried"] == [BRIDGE]


def test_trial_off_times_nothing(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                on=False)
    assert entry["outcome"] == "off" and states == [] and kept is None
    assert sorted(chooser.chosen) == ids(accepted)


def test_no_trial_where_an_earlier_stop_stands(monkeypatch, tmp_path):
    # Reapplied onto its own start, a list whose stop stands gives its run's output, trial included, and a second
    # trial would add what the first one's final proofs offer.
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                stands=True)
    assert entry["outcome"] == "stands" and states == [] and kept is None
    assert sorted(chooser.chosen) == ids(accepted)


def test_trial_stops_at_the_safety_stop(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    entry, kept, stop, states, causes, decisions, lines = trial(monkeypatch, tmp_path, chooser, accepted, found,
                                                                expired=lambda: True)
    assert entry["outcome"] == "stopped" and states == [] and kept is None
    assert stop["step"] == "trial" and "before trial round 1" in stop["text"]
    assert sorted(chooser.chosen) == ids(accepted)


def test_reverted_trial_candidates_reach_the_output_decisions(monkeypatch, tmp_path):
    chooser, accepted, found = case()
    head = {"type": "header", "format": changes.FORMAT, "dbu": 1000, "input_sha256": "0" * 64, "lef_sha256": {},
            "run_sha256": None, "budget_mv": 20.0, "tool": "test",
            "decisions": chooser.decisions(1, "exhausted", ids(accepted))}
    via_defs, records = changes.candidate_records(accepted)
    path = changes.write(tmp_path / "changes.jsonl", head, via_defs, records)
    trial(monkeypatch, tmp_path, chooser, accepted, found, {"slow": 0.001, "tight": 0.002})
    driver._record_decisions(path, chooser, ids(accepted))
    listed = changes.read(path)
    assert listed.header["decisions"]["reverted"] == TRIAL
    # the budgets that the trial halved went back with it
    assert listed.header["decisions"]["tightened"] == head["decisions"]["tightened"] == {}
    assert listed.header["decisions"]["worst_mv"] == head["decisions"]["worst_mv"]
    assert listed.records == records
    assert json.loads(path.read_text().splitlines()[0])["decisions"]["round"] == 1


# run-file keys

def test_trial_keys_default_on_with_two_rounds(gcd, scratch):
    run = runfile.load(prepare(gcd, scratch, lambda data: None))
    assert run.timing["trial"] is True and run.limits["trial_rounds"] == 2
    run = runfile.load(prepare(gcd, scratch / "off", set_key("timing", "trial", False)))
    assert run.timing["trial"] is False


@pytest.mark.parametrize("section, key, value, words", [
    ("limits", "trial_rounds", 0, "[limits] trial_rounds must be a positive count, not 0"),
    ("limits", "trial_rounds", 1.5, "[limits] trial_rounds must be int, not float"),
    ("timing", "trial", "no", "[timing] trial must be bool, not str"),
])
def test_bad_trial_key_is_refused(gcd, scratch, section, key, value, words):
    with pytest.raises(runfile.InputError) as error:
        runfile.load(prepare(gcd, scratch, set_key(section, key, value)))
    assert words in str(error.value)
