from types import SimpleNamespace

import pytest

from pdnaugment import changes, driver, reroute
from test_reapply_decisions import HEADER
from test_selection_widen import OTHER_TRACK, TRACK, clashing, selection, strap

# Four M4 straps from the feed to the far stub, each on its own track, and a wide one on the first track. The wide
# strap is chosen and rips n_fail, whose reroute fails. The narrow strap on its track and the strap that rips
# n_fail with n_other must then stay out of every later call, while the straps that rip n_other alone or nothing
# stay open. Each strap takes most of the far cells' current off the rail, so a call takes every one it may.
WIDE = strap("t1_w216", 216, 3, rips=["n_fail"])
NARROW = strap("t1_w36", 36, 1, rips=["n_fail"])
BOTH = strap("t2_w36", 36, 1, y=OTHER_TRACK, rips=["n_fail", "n_other"])
OTHER = strap("t3_w36", 36, 1, y=2 * TRACK, rips=["n_other"])
PLAIN = strap("t4_w36", 36, 1, y=4 * TRACK)
BARRED = sorted([NARROW.id, BOTH.id])


def chooser(*, both=BOTH, slack=None, chosen=(WIDE.id,)):
    offered = [WIDE, NARROW, both, OTHER, PLAIN]
    selecting = selection(offered, clashing([WIDE.id, NARROW.id]), slack=slack)
    selecting.preset(list(chosen))
    return selecting, {candidate.id: candidate for candidate in offered}


def reroute_round(monkeypatch, tmp_path, selecting, by_id, failed=()):
    """driver._reroute on the chosen candidates with the router faked: the nets in failed fail, and the candidates
    that rip them are dropped, as the router call drops them; every other net is routed. Returns (the candidates
    that stand, the call's figures, the nets that the router was asked to route, the log)."""
    asked, lines = [], []

    def route(odb, proxies, guarded, folder, **options):
        nets = sorted({net for candidate in proxies for net in candidate.rips})
        asked.extend(nets)
        routed = [net for net in nets if net not in failed]
        owner = {}
        for candidate in proxies:
            for net in candidate.rips:
                owner.setdefault(net, candidate.id)
        return reroute.Outcome(wiring={net: [["path", "M3", "ROUTED"]] for net in routed},
                               owner={net: owner[net] for net in routed},
                               failed={net: "the checker's marker on it" for net in nets if net in failed},
                               dropped=[candidate.id for candidate in proxies if set(candidate.rips) & set(failed)])

    monkeypatch.setattr(driver, "_change_list", lambda run, snapshot, chosen, path, wiring=None, decisions=None: path)
    monkeypatch.setattr(driver, "_apply", lambda run, path, folder, log: folder / "augmented.odb")
    monkeypatch.setattr(reroute, "route", route)
    # the conflicts with standing wiring need a real die, and this case has no standing wiring near any strap
    monkeypatch.setattr(reroute, "conflicting", lambda *arguments: {})
    selecting.log = lines.append
    chosen = [by_id[key] for key in selecting.chosen]
    wiring = driver.Reroutes(SimpleNamespace())
    standing, figures = driver._reroute(SimpleNamespace(), SimpleNamespace(), selecting, by_id, chosen, wiring, set(),
                                        [], tmp_path, lines.append)
    return standing, figures, asked, lines


def selected(result):
    return set(result.chosen) | {key for record in result.rounds for key in record.added}


# the bar

def test_failed_net_bars_the_unchosen_candidates_that_rip_it_and_only_those(monkeypatch, tmp_path):
    # Mutations caught: the bar left out, so only the chosen wide strap goes; every candidate that rips any net
    # barred; the barred candidates refused for timing.
    selecting, by_id = chooser()
    standing, figures, asked, _ = reroute_round(monkeypatch, tmp_path, selecting, by_id, failed={"n_fail"})
    assert asked == ["n_fail"]
    assert standing == [] and selecting.chosen == []
    assert figures["dropped"] == [WIDE.id] and figures["failed"] == {"n_fail": "the checker's marker on it"}
    assert selecting.refused == {WIDE.id: "reroute", NARROW.id: "reroute", BOTH.id: "reroute"}
    assert OTHER.id not in selecting.refused and PLAIN.id not in selecting.refused


def test_barred_candidates_are_never_offered_again(monkeypatch, tmp_path):
    # Mutations caught: the bar left out, so the next call takes the narrow strap on the same track; the barred
    # candidates refused for timing, which the guard update lets back.
    # Without the bar, the next call takes both straps that rip the failed net, so this case can show the fault.
    unbarred, _ = chooser()
    unbarred.remove([WIDE.id], "reroute")
    assert set(BARRED) <= selected(unbarred.run())

    selecting, by_id = chooser()
    reroute_round(monkeypatch, tmp_path, selecting, by_id, failed={"n_fail"})
    assert not set(BARRED) & set(selecting._available())
    result = selecting.run()
    assert not set(BARRED) & selected(result)
    assert {OTHER.id, PLAIN.id} <= set(result.chosen)

    # round 2 routes n_other for the strap that rips it alone, and the bar holds through a revert's guard update
    standing, _, asked, _ = reroute_round(monkeypatch, tmp_path / "round2", selecting, by_id)
    assert asked == ["n_other"] and {candidate.id for candidate in standing} == {OTHER.id, PLAIN.id}
    selecting.remove([PLAIN.id], "timing")
    selecting.set_slack({})
    assert not set(BARRED) & selected(selecting.run())
    assert all(selecting.refused[key] == "reroute" for key in BARRED)


def test_decisions_list_the_barred_candidates_so_that_reapply_refuses_them(monkeypatch, tmp_path):
    # Mutation caught: the bar left out, so the decisions name only the dropped strap.
    selecting, by_id = chooser()
    standing, _, _, _ = reroute_round(monkeypatch, tmp_path, selecting, by_id, failed={"n_fail"})
    decided = selecting.decisions(1, "floor", [candidate.id for candidate in standing])
    assert decided["reroute"] == sorted([WIDE.id, *BARRED])

    written = changes.write(tmp_path / "changes.jsonl", dict(HEADER, decisions=decided), [], [])
    read = changes.read(written).header["decisions"]
    assert read["reroute"] == decided["reroute"]
    again, _ = chooser(chosen=())
    again.preset([], read["reverted"], read["reroute"])
    assert {key: again.refused.get(key) for key in (WIDE.id, *BARRED)} == dict.fromkeys((WIDE.id, *BARRED), "reroute")
    assert not {WIDE.id, *BARRED} & selected(again.run())


def test_round_with_no_failed_net_refuses_nothing(monkeypatch, tmp_path):
    # Mutation caught: the candidates that rip a routed net barred as well.
    selecting, by_id = chooser()
    standing, figures, asked, lines = reroute_round(monkeypatch, tmp_path, selecting, by_id)
    assert asked == ["n_fail"]
    assert [candidate.id for candidate in standing] == [WIDE.id] and selecting.chosen == [WIDE.id]
    assert figures["failed"] == {} and figures["dropped"] == []
    assert selecting.refused == {}
    assert not any(line.startswith(("refused", "removed")) for line in lines), lines
    assert selecting.decisions(1, "floor", [WIDE.id])["reroute"] == []


# the bar beside the slack guard

@pytest.mark.parametrize("guarded", ["before", "after"])
def test_barred_candidate_beside_a_guarded_net_stays_listed(monkeypatch, tmp_path, guarded):
    # The strap that rips n_fail with n_other also runs 2 um beside sig. The slack guard refuses it for timing
    # either before n_fail fails (sig is under the guard from the start) or after (a revert guards sig). A
    # candidate holds one reason, and timing alone is not written for reapply unless re-timing reverted it, so the
    # decisions must still name it under reroute.
    both = strap("t2_w36", 36, 1, y=OTHER_TRACK, rips=["n_fail", "n_other"], neighbours={"sig": 2.0})
    selecting, by_id = chooser(both=both, slack={"sig": -1.0} if guarded == "before" else None)
    reroute_round(monkeypatch, tmp_path, selecting, by_id, failed={"n_fail"})
    if guarded == "after":
        selecting.tighten(["sig"])
        selecting.set_slack({"sig": -1.0})
    assert both.id in selecting.refused
    assert both.id in selecting.decisions(1, "reverted", [])["reroute"]
