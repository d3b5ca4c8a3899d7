from types import SimpleNamespace

import numpy as np
import pytest

from pdnaugment import hotspots, proofs, reroute, runfile
from pdnaugment.hotspots import Proof
from test_input_errors import prepare, set_key

# A proof state in its order: two plain candidates, then four that rip nets. With a bound of three ripped nets, a and
# b (which shares a's net) and d fit, while c would bring the count to four.
RIPS = {"a": ["n1", "n2"], "b": ["n2"], "c": ["n3", "n4"], "d": ["n3"]}
STATE = ["plain1", "plain2", "a", "b", "c", "d"]


def candidate(key):
    return SimpleNamespace(id=key, rips=list(RIPS.get(key, [])))


def test_routed_part_keeps_the_state_order_within_the_bound():
    routed, beyond = proofs.routed_part([candidate(key) for key in "abcd"], 3)
    assert [one.id for one in routed] == ["a", "b", "d"] and [one.id for one in beyond] == ["c"]
    routed, beyond = proofs.routed_part([candidate(key) for key in "abcd"], 0)
    assert routed == [] and [one.id for one in beyond] == list("abcd")


def proof_of(verdict="timing", name="trade1", cells=(0,)):
    return Proof(1, np.array(cells), verdict, 0.0345, 0.028, 0.0345, 0.0332, len(STATE), state=list(STATE), name=name,
                 cell_before_v=np.full(len(cells), 0.0345), cell_proof_v=np.full(len(cells), 0.028))


def write(monkeypatch, tmp_path, bound, fail=(), proofs_=None, stall=False):
    """proofs._write_all of the state above with its router call faked, which with stall stops on a second time-out;
    returns (first proof, route calls, written ids, log)."""
    calls, written, lines = [], [], []

    def route(staged, chosen, protected, folder, **options):
        calls.append({"ids": [one.id for one in chosen], **options})
        if stall:
            raise reroute.RerouteTimeout("the reroute session over n1 ran past its 1200 s twice, the second time "
                                         "alone on 6 threads")
        failing = {net for one in chosen if one.id in fail for net in one.rips}
        return reroute.Outcome(failed={net: "left unrouted" for net in failing},
                               dropped=[one.id for one in chosen if set(one.rips) & failing])

    def apply(run, path, folder, log):
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("augmented.odb", "augmented.def"):
            (folder / name).write_text(f"{path.read_text()}")
        return folder / "augmented.odb"

    def write_list(path, output, added, outcome=None):
        written.append([one.id for one in added])
        path.write_text(" ".join(one.id for one in added))

    monkeypatch.setattr(proofs, "_apply", apply)
    monkeypatch.setattr(proofs, "_write_list", write_list)
    monkeypatch.setattr(proofs.changes, "read", lambda path: SimpleNamespace(shapes=lambda kind: []))
    run = SimpleNamespace(output=tmp_path, limits={"proof_ripped_nets": bound})
    selection = SimpleNamespace(candidates={key: candidate(key) for key in STATE},
                                worst_with=lambda keys, members: 0.0345 if len(members) == 1 else 0.0351)
    found = proofs_ or [proof_of()]
    proofs._write_all(run, SimpleNamespace(nets=[]), selection, found, tmp_path / "proofs",
                      SimpleNamespace(route=route, RerouteTimeout=reroute.RerouteTimeout), lines.append)
    return found[0], calls, written, lines


def test_reroutes_beyond_the_bound_are_left_out_and_named(monkeypatch, tmp_path):
    proof, calls, written, lines = write(monkeypatch, tmp_path, 3, fail={"d"})
    assert len(calls) == 1 and calls[0]["ids"] == ["a", "b", "d"]
    # a plan session and two sessions for each of the three nets
    assert calls[0]["max_calls"] == 7
    assert written[-1] == ["plain1", "plain2", "a", "b"]
    assert proof.left_out == 2 and proof.written_v == 0.0345
    assert proof.cut == {"ripped_nets_bound": 3, "ripped_nets_left": 3, "routed_nets": 2, "beyond_bound": ["c"],
                         "reroute_failed": ["d"]}
    assert lines[-1].endswith("4 of its 6 candidates added to the output, 2 left out (1 beyond the 3 ripped nets left "
                              "to it, 1 whose reroutes failed)")


def test_parts_of_one_group_share_one_written_state(monkeypatch, tmp_path):
    # an unfixable part and a trade-off part of one group: one router call, and the state copied
    unfixable, trade = proof_of("unfixable", "proof1", (0, 1)), proof_of()
    first, calls, written, lines = write(monkeypatch, tmp_path, 3, fail={"d"}, proofs_=[unfixable, trade])
    assert len(calls) == 1 and len(written) == 2
    assert trade.database == "proofs/trade1/augmented.odb" and unfixable.database == "proofs/proof1/augmented.odb"
    for name in ("changes.jsonl", "augmented.odb", "augmented.def"):
        assert (tmp_path / "proofs" / "trade1" / name).read_text() == (tmp_path / "proofs" / "proof1" / name).read_text()
    assert trade.cut == unfixable.cut and trade.left_out == unfixable.left_out == 2
    assert (unfixable.written_v, trade.written_v) == (0.0351, 0.0345)
    assert lines[-1] == "proof state trade1 of proof 1: the state of proof1, copied"


def test_states_share_the_bound_in_the_order_written(monkeypatch, tmp_path):
    # Two groups' states under a bound of three nets: the first rips n1 and n2, which leaves one net to the second,
    # where d (n3) fits and c (n3 and n4) does not.
    first, second = proof_of("unfixable", "proof1"), proof_of("timing", "trade1")
    first.state, second.state = ["plain1", "a", "b"], ["plain2", "c", "d"]
    _, calls, written, lines = write(monkeypatch, tmp_path, 3, proofs_=[first, second])
    assert [call["ids"] for call in calls] == [["a", "b"], ["d"]]
    assert first.cut["ripped_nets_left"] == 3 and first.left_out == 0
    assert second.cut["ripped_nets_left"] == 1 and second.cut["beyond_bound"] == ["c"] and second.left_out == 1
    assert ("1 beyond the bound of 3 ripped nets for the written proof states together, 1 of them left for this one"
            in hotspots.cut_words(second))


def test_bound_of_none_routes_nothing(monkeypatch, tmp_path):
    proof, calls, written, lines = write(monkeypatch, tmp_path, 0)
    assert calls == [] and written[-1] == ["plain1", "plain2"]
    assert proof.cut["beyond_bound"] == ["a", "b", "c", "d"] and proof.left_out == 4


def test_state_within_the_bound_is_whole(monkeypatch, tmp_path):
    proof, calls, written, lines = write(monkeypatch, tmp_path, 4)
    assert calls[0]["ids"] == ["a", "b", "c", "d"] and calls[0]["max_calls"] == 9
    assert proof.left_out == 0 and proof.written_v is None
    assert proof.cut == {"ripped_nets_bound": 4, "ripped_nets_left": 4, "routed_nets": 4, "beyond_bound": [],
                         "reroute_failed": []}
    assert lines[-1].endswith("6 of its 6 candidates added to the output, 0 left out")


def test_cut_state_says_so_in_its_entry_and_the_report(monkeypatch, tmp_path):
    proof, _, _, _ = write(monkeypatch, tmp_path, 3, fail={"d"})
    entry = proofs._entry(proof, np.array(["cell0"]))
    assert entry["database"] == "proofs/trade1/augmented.odb"
    assert entry["cut"]["beyond_bound"] == ["c"] and entry["cut"]["reroute_failed"] == ["d"]
    assert entry["left_out"] == 2 and entry["complete"] is False
    assert ("1 beyond the bound of 3 ripped nets for the written proof states together and 1 whose reroutes "
            "failed") in entry["note"]
    text = hotspots._proof_text(proof, " (H1, timing)", "cell0", 0.0332)
    assert "The state is written as proofs/trade1/augmented.odb for signoff to judge, its timing included." in text
    assert ("That database lacks 2 candidates of the state whose stacks need a reroute (1 beyond the bound of 3 "
            "ripped nets for the written proof states together and 1 whose reroutes failed), so it is not the whole "
            "state.") in text
    assert "Without them the model reaches 34.50 mV." in text
    proof.verdict = "unfixable"
    text = hotspots._proof_text(proof, " (H1, unfixable)", "cell0", 0.0332)
    assert "and 1 whose reroutes failed), so it is not a complete proof" in text


def test_second_time_out_leaves_the_state_incomplete(monkeypatch, tmp_path):
    # Mutation caught: a time-out that leaves the proofs (the rule before, after which the driver wrote the input
    # with no edits and stopped, although a proof state is never the output).
    unfixable, trade = proof_of("unfixable", "proof1", (0, 1)), proof_of()
    proof, calls, written, lines = write(monkeypatch, tmp_path, 3, proofs_=[unfixable, trade], stall=True)
    assert len(calls) == 1 and written[-1] == ["plain1", "plain2"]
    assert unfixable.database == "proofs/proof1/augmented.odb" and unfixable.left_out == 4
    assert unfixable.cut == {"ripped_nets_bound": 3, "ripped_nets_left": 3, "routed_nets": 0, "beyond_bound": ["c"],
                             "reroute_failed": [], "time_out": ["a", "b", "d"]}
    assert trade.cut == unfixable.cut and trade.left_out == 4 and trade.written_v == 0.0345
    assert any("ran past its 1200 s twice" in line and "3 candidates that rip nets are left out" in line
               for line in lines), lines
    entry = proofs._entry(unfixable, np.array(["cell0", "cell1"]))
    assert entry["complete"] is False and entry["cut"]["time_out"] == ["a", "b", "d"]
    text = hotspots._proof_text(unfixable, " (H1, unfixable)", "cell0", 0.0332)
    assert ("That database lacks 4 candidates of the state whose stacks need a reroute (1 beyond the bound of 3 "
            "ripped nets for the written proof states together and 3 whose router call stopped when a session ran "
            "past its time limit twice), so it is not a complete proof and cannot list a cell as unfixable.") in text


def test_bound_key_defaults_to_ten(gcd, scratch):
    assert runfile.load(prepare(gcd, scratch, lambda data: None)).limits["proof_ripped_nets"] == 10


def test_negative_bound_is_refused(gcd, scratch):
    with pytest.raises(runfile.InputError, match=r"\[limits\] proof_ripped_nets must not be negative"):
        runfile.load(prepare(gcd, scratch, set_key("limits", "proof_ripped_nets", -1)))
