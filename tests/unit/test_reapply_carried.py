import json
import shutil

import pytest

from conftest import BUILD, sha256
from pdnaugment import runfile
from test_reapply import check, outcome, planted, write_list  # noqa: F401 (planted is a fixture)

MISSING_NET = "net_gone_after_the_drop"


@pytest.fixture(scope="module")
def carried(planted):
    """The planted gcd case, with its lists written into a folder of this module."""
    folder = BUILD / "unit" / "test_reapply_carried"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return dict(planted, folder=folder)


def coupled_pair(carried):
    """Two candidates that rip nothing and couple to one signal net, with that net and their coupled lengths."""
    pairs = {}
    for candidate in carried["offered"]:
        if candidate.rips:
            continue
        for net, length in candidate.neighbours.items():
            if length > 0.2:
                pairs.setdefault(net, []).append((candidate, length))
    net, members = next((net, members) for net, members in sorted(pairs.items()) if len(members) >= 2)
    (first, one), (second, two) = members[:2]
    return net, first, one, second, two


def decided_list(carried, name, input_sha256=None):
    """The pair in a list whose run reverted one candidate, dropped another for a failed reroute, halved the pair's
    net, and whose trial kept the second of the pair. input_sha256 replaces the header's when given."""
    net, first, one, second, two = coupled_pair(carried)
    others = [candidate.id for candidate in carried["offered"]
              if not candidate.rips and candidate.id not in (first.id, second.id)]
    reverted, rerouted = others[0], others[1]
    path = write_list(carried, name, [first, second])
    lines = path.read_text().splitlines()
    head = json.loads(lines[0])
    assert head["input_sha256"] == sha256(runfile.load(carried["runfile"]).odb)
    if input_sha256 is not None:
        head["input_sha256"] = input_sha256
    head["decisions"] = {"round": 2, "stop": "floor", "reverted": [reverted], "reroute": [rerouted],
                         "tightened": {net: 0.5, MISSING_NET: 0.25}, "tried": [second.id],
                         "scenarios": ["func-zero"], "worst_mv": {"VDD": [1.0], "VSS": [1.0]}, "excess_mv": [0.0]}
    path.write_text("\n".join([json.dumps(head), *lines[1:]]) + "\n")
    kept = check(carried, path, slack={net: -1.0}, budgets={net: min(one, two) / 2})
    return kept, {"net": net, "first": first, "second": second, "reverted": reverted, "rerouted": rerouted}


# another start

@pytest.fixture(scope="module")
def elsewhere(carried, gcd):
    """The list with the placed gcd's hash in its header, as if it had been made on a start before a netlist drop."""
    other = sha256(gcd["placed"])
    assert other != sha256(runfile.load(carried["runfile"]).odb)
    return decided_list(carried, "carried_elsewhere", other)


def test_reverts_and_reroute_refusals_of_another_start_are_not_carried(elsewhere):
    kept, _ = elsewhere
    reverted, rerouted = kept.refused()
    assert list(reverted) == [] and list(rerouted) == []


def test_tightened_budgets_of_another_start_are_not_carried(elsewhere):
    kept, _ = elsewhere
    assert kept.tightened() == {}


def test_the_stop_of_another_start_does_not_stand(elsewhere):
    kept, _ = elsewhere
    kept.judge([])
    assert kept.stands is False


def test_the_trial_of_another_start_spares_no_strap_from_coupling(elsewhere):
    kept, pair = elsewhere
    assert outcome(kept, pair["first"].id)[0] == ("strap", "dropped", "coupling")
    assert outcome(kept, pair["second"].id)[0] == ("strap", "dropped", "coupling")
    assert {reason for _, _, reason in outcome(kept, pair["second"].id)[1:]} == {"candidate_dropped"}
    assert not kept.tried


def test_the_decisions_of_another_start_are_said_to_be_not_carried(elsewhere):
    kept, _ = elsewhere
    sentence = kept.decided()
    assert "not carried" in sentence, sentence


# the list's own start

@pytest.fixture(scope="module")
def own_start(carried):
    return decided_list(carried, "carried_own_start")


def test_reverts_and_reroute_refusals_are_carried_on_the_own_start(own_start):
    kept, pair = own_start
    reverted, rerouted = kept.refused()
    assert list(reverted) == [pair["reverted"]] and list(rerouted) == [pair["rerouted"]]


def test_tightened_budgets_are_carried_for_the_nets_that_remain(own_start):
    kept, pair = own_start
    assert kept.tightened() == {pair["net"]: 0.5}


def test_the_stop_stands_on_the_own_start_when_nothing_is_short(own_start):
    kept, _ = own_start
    kept.judge([])
    assert kept.stands is True


def test_the_trial_spares_its_strap_on_the_own_start(own_start):
    kept, pair = own_start
    assert pair["second"].id in kept.tried
    assert outcome(kept, pair["first"].id)[0] == ("strap", "dropped", "coupling")
    assert {status for _, status, _ in outcome(kept, pair["second"].id)} == {"kept"}


def test_the_decisions_of_the_own_start_are_not_said_to_be_dropped(own_start, elsewhere):
    sentence = own_start[0].decided()
    assert "not carried" not in sentence and sentence != elsewhere[0].decided(), sentence
