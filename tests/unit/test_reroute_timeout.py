import json
import re
import shutil
from pathlib import Path

import pytest

from conftest import BUILD, gcd_run, write_run
from pdnaugment import candidates, changes, cli, driver, reroute
from pdnaugment.snapshot import Snapshot
from test_reroute_session import near_pair, round_database, stalled_router

# A candidate that rips one short net of gcd, which the selection takes when it is the only one offered.
CANDIDATE = "VDD:M5:12:787-7313:w24:rip"

# a session limit short enough for a test, and a detailed router that stalls well past it
LIMIT_S = 15.0
STALL = "time.sleep(120)"


def route_sessions(folder):
    """The routing sessions of a router call in the order they started, with the nets and threads of each."""
    found = []
    for where in Path(folder).glob("route*"):
        settings = json.loads((where / "settings.json").read_text())
        found.append((int(re.sub(r"\D", "", where.name)), settings["route"], settings["threads"]))
    return [entry[1:] for entry in sorted(found)]


@pytest.fixture(scope="module")
def block(gcd, gcd_snapshot):
    folder = BUILD / "unit" / "test_reroute_timeout"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    odb = folder / "6_final.odb"
    shutil.copy(gcd["odb"], odb)
    shot = Snapshot.load(gcd_snapshot)
    found = {candidate.id: candidate for candidate in candidates.generate(shot)}
    assert CANDIDATE in found, f"gcd no longer offers {CANDIDATE}"
    names = [shot.info["tech"], *shot.info["libs"]]
    lefs = changes.find_lefs(names, changes.default_lef_folders(odb))
    return {"folder": folder, "odb": odb, "snapshot": shot, "candidate": found[CANDIDATE], "lefs": lefs,
            "lef_list": [lefs[name] for name in names]}


def test_timed_out_session_runs_once_more_alone_then_stops_the_call(block, monkeypatch):
    # Mutations caught: route() that fails the net on its first time-out and drops its candidate (the rule
    # before), and one that raises on the first time-out without running the session again.
    folder = block["folder"] / "call"
    candidate = block["candidate"]
    net = candidate.rips[0]
    odb = round_database(block, folder, [candidate])
    stalled_router(folder, monkeypatch, STALL)
    lines = []
    with pytest.raises(reroute.RerouteTimeout) as raised:
        reroute.route(odb, [candidate], set(), folder / "route", threads=2, lefs=block["lef_list"],
                      timeout_s=LIMIT_S, log=lines.append)
    monkeypatch.undo()

    assert str(raised.value) == (f"the reroute session over {net} ran past its {LIMIT_S:g} s twice, the second time "
                                 f"alone on 2 threads")
    assert route_sessions(folder / "route") == [([net], 2), ([net], 2)]
    assert f"reroute session over {net} ran past its {LIMIT_S:g} s; it runs once more, alone on 2 threads" in lines
    assert not [line for line in lines if line.startswith(f"reroute of {net} failed")], lines


def test_run_whose_reroute_times_out_twice_reaches_its_safety_stop(gcd, block, monkeypatch):
    # Mutations caught: a driver that lets the time-out end the run with a traceback (exit 1), route() that drops
    # the candidate on its time-out, after which the run ends with exit 0 and the candidate silently gone, and a
    # trial outcome of none for a run that was stopped.
    folder = block["folder"] / "run"
    data = gcd_run(gcd, folder)
    data["limits"]["benefit_floor_mv"] = 0.001
    runfile = write_run(folder, data)
    # gcd's clock at 2 ns, so that its paths have slack and the ripped net lies outside the slack guard
    sdc = folder / "inputs" / "gcd.sdc"
    assert "set clk_period 310" in sdc.read_text()
    sdc.write_text(sdc.read_text().replace("set clk_period 310", "set clk_period 2000"))
    generate = candidates.generate
    calls = []

    def offer(snapshot, *arguments, **options):
        return [candidate for candidate in generate(snapshot, *arguments, **options) if candidate.id == CANDIDATE]

    def routed(odb_path, chosen, guarded, out, **options):
        calls.append([candidate.id for candidate in chosen])
        return route(odb_path, chosen, guarded, out, **options)

    route = reroute.route
    stalled_router(folder, monkeypatch, STALL)
    monkeypatch.setattr(candidates, "generate", offer)
    monkeypatch.setattr(reroute, "route", routed)
    monkeypatch.setattr(reroute, "SESSION_LIMIT_S", LIMIT_S)
    monkeypatch.setattr(driver, "CORES", 2)
    code = cli.main(["run", str(runfile)])
    monkeypatch.undo()

    assert calls == [[CANDIDATE]], f"the run did not route the candidate's net once: {calls}"
    net = block["candidate"].rips[0]
    work = folder / "out" / "work" / "round1" / "reroute"
    assert route_sessions(work) == [([net], 2), ([net], 2)]
    assert code == driver.STOPPED
    out = folder / "out"
    figures = json.loads((out / "figures.json").read_text())
    stopped = figures["stopped"]
    assert (stopped["reason"], stopped["round"], stopped["step"]) == ("time-out", 1, "reroutes"), stopped
    assert f"the reroute session over {net} ran past its {LIMIT_S:g} s twice" in stopped["text"]
    assert figures["rounds"] == [] and figures["shapes"] == 0 and figures["output"] == figures["input"]
    assert figures["trial"]["outcome"] == "stopped"
    records = [json.loads(line) for line in (out / "changes.jsonl").read_text().splitlines()]
    assert [record["type"] for record in records] == ["header"]
    report = (out / "hotspots.rpt").read_text().splitlines()
    assert report[2] == f"Stopped: {stopped['text']}.", report[:4]
    assert not (out / "proofs.json").exists()
    log = (out / "run.log").read_text()
    assert "safety stop" in log and f"reroute of {net} failed" not in log


def test_timed_out_session_runs_once_more_with_the_sessions_spent(block, monkeypatch):
    # Two nets whose areas meet, routed in turns, in a call that may start three sessions: the plan and one for each
    # net. The first net's session stalls once. Mutations caught: a second run that is held to the sessions or
    # charged to them (the second net, or the first, then failed with "no router session left in this round").
    folder = block["folder"] / "spent"
    found = {candidate.id: candidate for candidate in candidates.generate(block["snapshot"])}
    chosen = near_pair({"found": found, "snapshot": block["snapshot"]})
    first, second = (candidate.rips[0] for candidate in chosen)
    odb = round_database(block, folder, chosen)
    mark = folder / "stalled_once"
    stalled_router(folder, monkeypatch, f'time.sleep(120) if not os.path.exists({str(mark)!r}) and '
                                        f'open({str(mark)!r}, "w").close() is None else None')
    lines = []
    outcome = reroute.route(odb, chosen, set(), folder / "route", threads=2, lefs=block["lef_list"],
                            timeout_s=LIMIT_S, log=lines.append, max_calls=3)
    monkeypatch.undo()

    assert mark.exists(), "no session stalled"
    assert route_sessions(folder / "route") == [([first], 2), ([first], 2), ([second], 2)]
    assert outcome.failed == {} and outcome.dropped == [], outcome.failed
    assert {first, second} <= set(outcome.wiring)
    assert not [line for line in lines if "no router session left" in line], lines


def test_timed_out_session_runs_once_more_with_no_session_left(block, monkeypatch):
    # The call may start two sessions, the plan and the net's, and the net's stalls once. Mutation caught: a second
    # run held to the sessions, which failed the net with "no router session left in this round" (design review R26).
    folder = block["folder"] / "none_left"
    candidate = block["candidate"]
    net = candidate.rips[0]
    odb = round_database(block, folder, [candidate])
    mark = folder / "stalled_once"
    stalled_router(folder, monkeypatch, f'time.sleep(120) if not os.path.exists({str(mark)!r}) and '
                                        f'open({str(mark)!r}, "w").close() is None else None')
    lines = []
    outcome = reroute.route(odb, [candidate], set(), folder / "route", threads=2, lefs=block["lef_list"],
                            timeout_s=LIMIT_S, log=lines.append, max_calls=2)
    monkeypatch.undo()

    assert mark.exists(), "the session did not stall"
    assert route_sessions(folder / "route") == [([net], 2), ([net], 2)]
    assert outcome.failed == {} and outcome.dropped == [] and net in outcome.wiring, outcome.failed
    assert not [line for line in lines if "no router session left" in line], lines
