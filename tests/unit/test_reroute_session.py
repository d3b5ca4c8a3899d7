import json
import os
import re
import shutil
import stat
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import BUILD, ROOT, openroad_python
from pdnaugment import candidates, changes
from pdnaugment import odb as children
from pdnaugment import reroute
from pdnaugment.odb import window
from pdnaugment.snapshot import Snapshot

HERE = Path(__file__).resolve().parent
APPLY = ROOT / "pdnaugment" / "odb" / "apply.py"

CHECK = """
read_db {odb}
drt::check_drc -output_file {report} -marker_name check
"""


def run_script(script, *arguments):
    completed = openroad_python(script, *arguments)
    assert completed.returncode == 0, f"{Path(script).name} failed:\n{completed.stdout[-3000:]}\n{completed.stderr[-3000:]}"
    return completed


def markers(odb, folder, name):
    """The router checker's markers over the whole block, as (type, nets, layer, box) tuples."""
    script = Path(folder) / f"{name}.tcl"
    report = Path(folder) / f"{name}.rpt"
    script.write_text(CHECK.format(odb=odb, report=report))
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                               capture_output=True, text=True, timeout=300)
    assert completed.returncode == 0 and report.is_file(), (completed.stdout + completed.stderr)[-2000:]
    lines = report.read_text().splitlines()
    found = []
    for number, line in enumerate(lines):
        if line.startswith("violation type:"):
            nets = tuple(sorted(word.split(":", 1)[1] for word in lines[number + 1].split()[1:]))
            box = re.search(r"bbox = (.*) on Layer (\S+)", lines[number + 2])
            found.append((line.split(":", 1)[1].strip(), nets, box.group(2), box.group(1)))
    return sorted(found)


def def_pins(path):
    """{net: [(instance, pin)]} from the NETS section of a DEF file."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        head = entry.split("+")[0]
        pins[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    return pins


@pytest.fixture(scope="module")
def block(gcd, gcd_snapshot):
    folder = BUILD / "unit" / "test_reroute_session"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    odb = folder / "6_final.odb"
    shutil.copy(gcd["odb"], odb)
    shot = Snapshot.load(gcd_snapshot)
    found = {candidate.id: candidate for candidate in candidates.generate(shot)}
    names = [shot.info["tech"], *shot.info["libs"]]
    lefs = changes.find_lefs(names, changes.default_lef_folders(odb))
    run_script(HERE / "write_def.py", odb, folder / "input.def")
    return {"folder": folder, "odb": odb, "snapshot": shot, "found": found, "lefs": lefs,
            "lef_list": [lefs[name] for name in names], "pins": def_pins(folder / "input.def"),
            "input_markers": markers(odb, folder, "input_check")}


def write_changes(block, path, chosen, outcome=None):
    kept = [candidate for candidate in chosen if outcome is None or candidate.id not in outcome.dropped]
    reroutes = outcome.records() if outcome is not None else []
    via_defs, records = changes.candidate_records(kept, reroutes=reroutes,
                                                  reroute_vias=outcome.via_defs if outcome is not None else [])
    head = changes.header(block["snapshot"].dbu, block["odb"], block["lefs"], None, 33.9)
    return changes.write(path, head, via_defs, records)


def round_database(block, folder, chosen):
    """The round's database: the input with the chosen candidates' straps and vias, and its DEF beside it."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = write_changes(block, folder / "round.jsonl", chosen)
    run_script(APPLY, block["odb"], path, folder / "round")
    return folder / "round" / "augmented.odb"


def spliced(block, folder, chosen, outcome):
    """The input with the kept candidates and the outcome's reroute records applied, as the driver splices them."""
    path = write_changes(block, Path(folder) / "spliced.jsonl", chosen, outcome)
    run_script(APPLY, block["odb"], path, Path(folder) / "spliced")
    return Path(folder) / "spliced" / "augmented.odb"


def net_box(block, net):
    shot = block["snapshot"]
    rows = shot.shapes[(shot.shapes[:, 0] == shot.net_id[net]) & (shot.shapes[:, 6] == 0)]
    return (int(rows[:, 2].min()), int(rows[:, 3].min()), int(rows[:, 4].max()), int(rows[:, 5].max()))


def small(block, net, rows=40):
    shot = block["snapshot"]
    return int(((shot.shapes[:, 0] == shot.net_id[net]) & (shot.shapes[:, 6] == 0)).sum()) <= rows


def near_pair(block, reach=1000):
    """Two candidates, by id, that rip one small net each, fit together, and rip nets whose wiring lies within
    reach, so that they can share a router session."""
    single = sorted((each for each in block["found"].values() if len(each.rips) == 1 and small(block, each.rips[0])),
                    key=lambda each: each.id)
    for number, first in enumerate(single):
        a = net_box(block, first.rips[0])
        for second in single[number + 1:]:
            if second.rips == first.rips:
                continue
            b = net_box(block, second.rips[0])
            if a[0] - reach < b[2] and b[0] - reach < a[2] and a[1] - reach < b[3] and b[1] - reach < a[3]:
                claims = candidates.Claims(block["snapshot"])
                claims.take(first)
                if claims.fits(second):
                    return [first, second]
    pytest.fail("gcd has no two candidates that rip nearby nets and fit together")


def route(block, folder, chosen, guarded=(), odb=None, **options):
    odb = odb or round_database(block, folder, chosen)
    options.setdefault("threads", 2)
    options.setdefault("timeout_s", 300.0)
    return reroute.route(odb, chosen, set(guarded), Path(folder) / "route", lefs=block["lef_list"], **options)


def fitting(block, wanted, count):
    """The first count candidates, by id, that wanted() accepts, rip nets no other one rips, and fit together."""
    claims = candidates.Claims(block["snapshot"])
    chosen = []
    for candidate in sorted(block["found"].values(), key=lambda each: each.id):
        if wanted(candidate) and claims.fits(candidate) and all(
                not set(candidate.rips) & set(other.rips) for other in chosen):
            claims.take(candidate)
            chosen.append(candidate)
            if len(chosen) == count:
                return chosen
    pytest.fail(f"gcd has no {count} candidates that fit together")


def new_markers(block, odb, folder, name):
    return sorted(set(markers(odb, folder, name)) - set(block["input_markers"]))


# a router error on a net that nobody touched

# A detailed router that stops as it does when a pin has no access point: in the first session that routes nets,
# or with a stop net, in every session that routes that net. The router sessions of the tool run through a
# wrapper that starts them under this script, which raises the router's own error from detailed_route and notes
# each routing session in the log, one JSON line each. A session's settings file names the nets it routes.
FAILING_SESSION = """
import json
import os
import runpy
import sys

import openroad
import utl

script, *arguments = sys.argv[1:]
settings = next((argument for argument in arguments if argument.endswith(".json")), None)
routed = json.load(open(settings)).get("route") or [] if settings else []
log, pin, stop_net = {log!r}, {pin!r}, {stop_net!r}
evaluate = openroad.Design.evalTclString


def failing(design, command, *rest):
    if command.split()[:1] == ["detailed_route"]:
        stops = [json.loads(line) for line in open(log)] if os.path.exists(log) else []
        stop = stop_net in routed if stop_net else not any(each["stopped"] for each in stops)
        with open(log, "a") as stream:
            stream.write(json.dumps({{"route": routed, "stopped": stop}}) + "\\n")
        if stop:
            utl.error(utl.DRT, 1231, f"Pin {{pin}} does not have access point")
    return evaluate(design, command, *rest)


openroad.Design.evalTclString = failing
sys.argv = [script, *arguments]
runpy.run_path(script, run_name="__main__")
"""

WRAPPER = """#!{python}
import os
import sys

arguments = sys.argv[1:]
sessions = [number for number, argument in enumerate(arguments) if argument.endswith("odb/reroute.py")]
if sessions:
    arguments.insert(sessions[0], {session!r})
os.execv({openroad!r}, [{openroad!r}, *arguments])
"""


def failing_router(folder, monkeypatch, pin, stop_net=""):
    """Put the wrapper first on the path; returns the log of the routing sessions."""
    folder = Path(folder)
    wrapper = folder / "bin" / "openroad"
    wrapper.parent.mkdir(parents=True, exist_ok=True)
    log = folder / "sessions.jsonl"
    session = folder / "bin" / "failing_session.py"
    session.write_text(FAILING_SESSION.format(log=str(log), pin=pin, stop_net=stop_net))
    wrapper.write_text(WRAPPER.format(python=sys.executable, session=str(session), openroad=shutil.which("openroad")))
    wrapper.chmod(wrapper.stat().st_mode | stat.S_IEXEC)
    monkeypatch.setenv("PATH", f"{wrapper.parent}{os.pathsep}{os.environ['PATH']}")
    monkeypatch.delenv("PDNAUGMENT_OPENROAD", raising=False)
    monkeypatch.setattr(children, "OPENROAD", str(wrapper))
    return log


def test_session_error_on_an_untouched_pin_is_retried_in_smaller_groups(block, monkeypatch):
    # Mutations caught: route() that ignores the pins that a session error names, so that the net fails and its
    # candidate is dropped, and one that keeps no record of the named net's new wiring when no net fails.
    folder = block["folder"] / "session_error"
    folder.mkdir(parents=True, exist_ok=True)
    chosen = near_pair(block)
    ripped = {candidate.rips[0] for candidate in chosen}
    untouched, instance, pin = next((net, *pins[0]) for net, pins in sorted(block["pins"].items())
                                    if net not in ripped and pins and re.fullmatch(r"\w+", pins[0][0])
                                    and not net.startswith("clk"))

    odb = round_database(block, folder, chosen)
    log = failing_router(folder, monkeypatch, f"{instance}/{pin}")
    outcome = route(block, folder, chosen, odb=odb)
    monkeypatch.undo()

    sessions = [json.loads(line) for line in log.read_text().splitlines()] if log.exists() else []
    assert sessions and sessions[0]["stopped"], "no routing session ran through the failing router"
    stopped = set(sessions[0]["route"]) & ripped
    after = [set(each["route"]) for each in sessions[1:]]
    assert stopped <= set().union(*after), f"the nets of the stopped session, {sorted(stopped)}, were not retried"
    if len(stopped) > 1:
        assert not any(stopped <= routed for routed in after), f"retried as {after}, not in smaller groups"
    assert outcome.retries, "the session error was not recorded as retried"
    assert outcome.failed == {} and outcome.dropped == []
    assert ripped <= set(outcome.wiring)
    assert {outcome.owner[net] for net in outcome.wiring} <= {candidate.id for candidate in chosen}
    # the named net was ripped and routed again in the retried session, so its new wiring is spliced too
    named = {net for retry in outcome.retries for net in retry["named"]}
    assert untouched in named and named <= set(outcome.wiring), (named, sorted(outcome.wiring))
    assert new_markers(block, spliced(block, folder, chosen, outcome), folder, "spliced_check") == []


# two nets ripped in one round, one of which fails

def input_metal(block, net):
    shot = block["snapshot"]
    rows = shot.shapes[(shot.shapes[:, 0] == shot.net_id[net]) & (shot.shapes[:, 6] == 0)]
    return [tuple(int(value) for value in row[1:6]) for row in rows]


def too_close(block, ours, theirs):
    """Pairs of rows on one level that overlap or stand closer than the layer's minimum spacing."""
    found = []
    for level, *a in ours:
        if level < 2:
            continue
        spacing = block["snapshot"].layer(int(level)).min_spacing
        for other, *b in theirs:
            if other == level and a[0] - spacing < b[2] and b[0] - spacing < a[2] and a[1] - spacing < b[3] and \
                    b[1] - spacing < a[3]:
                found.append(((level, *a), (other, *b)))
    return found


def test_failed_net_is_restored_and_the_other_net_routed_again(block, monkeypatch):
    # Mutations caught: route() that keeps the other net's first wiring after a net beside it fails, and one that
    # does not list the failed net's candidate as dropped.
    folder = block["folder"] / "failed_net"
    folder.mkdir(parents=True, exist_ok=True)
    chosen = near_pair(block)
    (first, a), (second, b) = [(candidate.id, candidate.rips[0]) for candidate in chosen]
    instance, pin = block["pins"][b][0]

    odb = round_database(block, folder, chosen)
    log = failing_router(folder, monkeypatch, f"{instance}/{pin}", stop_net=b)
    outcome = route(block, folder, chosen, odb=odb)
    monkeypatch.undo()

    sessions = [json.loads(line) for line in log.read_text().splitlines()] if log.exists() else []
    stops = [number for number, each in enumerate(sessions) if each["stopped"]]
    assert stops, "no session routed the failing net"
    assert b in outcome.failed and b not in outcome.wiring
    assert outcome.dropped == [second]
    assert a in outcome.wiring and outcome.owner[a] == first
    together = any(a in each["route"] for each in sessions[:stops[-1]])
    if together:
        assert any(a in each["route"] for each in sessions[stops[-1] + 1:]), \
            f"{a} was not routed again once {b} failed: {sessions}"
    assert too_close(block, outcome.shapes[a], input_metal(block, b)) == []
    assert new_markers(block, spliced(block, folder, chosen, outcome), folder, "spliced_check") == []


# a reroute beside a net under the slack guard

def beside_rows(block, ours, theirs, tracks=1):
    """Pairs of rows on one level that run side by side over some length, at most tracks apart."""
    found = []
    for level, *a in ours:
        if level < 2:
            continue
        layer = block["snapshot"].layer(int(level))
        along, across = (0, 1) if layer.horizontal else (1, 0)
        for other, *b in theirs:
            if other != level:
                continue
            overlap = min(a[along + 2], b[along + 2]) - max(a[along], b[along])
            gap = max(a[across], b[across]) - min(a[across + 2], b[across + 2])
            if overlap > 0 and 0 <= gap < tracks * layer.track_pitch:
                found.append(((level, *a), (other, *b)))
    return found


def test_tracks_beside_a_guarded_net_are_blocked(block):
    # Mutation caught: route() that leaves the tracks beside guarded nets open in its sessions.
    candidate = block["found"]["VDD:M5:100:1282-6992:w24:rip"]
    net, guarded = candidate.rips[0], "_050_"
    folder = block["folder"] / "guarded"
    odb = round_database(block, folder, [candidate])

    free = route(block, folder / "free", [candidate], odb=odb)
    assert guarded in free.beside.get(candidate.id, {}), f"the case no longer runs {net} beside {guarded}"
    # the router's own report counts wires two tracks apart, as on M4 here
    assert beside_rows(block, free.shapes[net], input_metal(block, guarded), tracks=2)

    kept = route(block, folder / "kept", [candidate], guarded=[guarded], odb=odb)
    assert net in kept.wiring and kept.failed == {}
    assert guarded not in kept.beside.get(candidate.id, {})
    assert beside_rows(block, kept.shapes[net], input_metal(block, guarded), tracks=2) == []


# window sessions against the whole die

def rerun(where, def_path, name):
    """Run a routing session again from its settings, on another DEF; returns its result."""
    settings = json.loads((Path(where) / "settings.json").read_text())
    again = Path(where).parent / f"{Path(where).name}_{name}"
    if again.exists():
        shutil.rmtree(again)
    again.mkdir()
    settings.update({"def": str(def_path), "folder": str(again), "out": str(again / "result.json"),
                     "log": str(again / "session.log")})
    (again / "settings.json").write_text(json.dumps(settings))
    code, fault = reroute._run(again, 300, 1)
    assert code == 0 and fault is None and (again / "result.json").is_file(), f"the session in {again} failed: {fault or code}"
    return json.loads((again / "result.json").read_text())


def differences(first, second):
    """What tells two sessions' results apart: status, held nets, obstructions, new wiring and markers."""
    found = [key for key in ("status", "held", "obstructions", "markers") if first.get(key) != second.get(key)]
    for net in sorted(set(first.get("nets", {})) | set(second.get("nets", {}))):
        if first.get("nets", {}).get(net) != second.get("nets", {}).get(net):
            found.append(f"wiring of {net}")
    return found


def test_window_session_routes_as_the_whole_die(block):
    # The same sessions, read from the round's whole DEF, give the same wiring, markers and held nets. A window
    # cut without the held nets' wiring is seen to differ. gcd is small enough that its windows keep nearly
    # every cell; test_reroute_window cuts a tiled die.
    folder = block["folder"] / "window"
    chosen = fitting(block, lambda each: len(each.rips) == 1 and small(block, each.rips[0]), 3)
    odb = round_database(block, folder, chosen)
    outcome = route(block, folder, chosen, odb=odb)
    routed = [each for each in outcome.sessions if each["session"].startswith("route")]
    assert len(routed) >= 3 and all(each["status"] == "ok" for each in routed), outcome.sessions
    assert set(outcome.wiring) == {candidate.rips[0] for candidate in chosen}, outcome.failed

    for each in routed:
        where = folder / "route" / each["session"]
        cut = json.loads((where / "result.json").read_text())
        assert cut["held"] > 0
        whole = rerun(where, odb.with_suffix(".def"), "whole")
        assert differences(cut, whole) == [], f"{each['session']} differs from the whole die"

    # a bad window: no held wiring
    where = folder / "route" / routed[0]["session"]
    settings = json.loads((where / "settings.json").read_text())
    die = window.Die(odb.with_suffix(".def"), block["lef_list"])
    die.write(folder / "bare.def", routed[0]["window"]["area"], whole=settings["route"], cells_of=settings["route"])
    bare = rerun(where, folder / "bare.def", "bare")
    assert "held" in differences(json.loads((where / "result.json").read_text()), bare)


# the reason of each failed net

STALLED_SESSION = """
import os
import runpy
import sys
import time

import openroad

script, *arguments = sys.argv[1:]
evaluate = openroad.Design.evalTclString


def stalled(design, command, *rest):
    if command.split()[:1] == ["detailed_route"]:
        {action}
    return evaluate(design, command, *rest)


openroad.Design.evalTclString = stalled
sys.argv = [script, *arguments]
runpy.run_path(script, run_name="__main__")
"""


def stalled_router(folder, monkeypatch, action):
    """Put a wrapper first on the path whose routing sessions run action in place of the detailed router."""
    folder = Path(folder)
    wrapper = folder / "bin" / "openroad"
    wrapper.parent.mkdir(parents=True, exist_ok=True)
    session = folder / "bin" / "stalled_session.py"
    session.write_text(STALLED_SESSION.format(action=action))
    wrapper.write_text(WRAPPER.format(python=sys.executable, session=str(session), openroad=shutil.which("openroad")))
    wrapper.chmod(wrapper.stat().st_mode | stat.S_IEXEC)
    monkeypatch.setenv("PATH", f"{wrapper.parent}{os.pathsep}{os.environ['PATH']}")
    monkeypatch.delenv("PDNAUGMENT_OPENROAD", raising=False)
    monkeypatch.setattr(children, "OPENROAD", str(wrapper))


@pytest.mark.parametrize("kind, action, reason", [
    ("crash", "os.abort()", r"crash: (signal 6|exit -6 with no result)\b.*"),
])
def test_failed_net_reason_is_logged_on_one_line(block, monkeypatch, kind, action, reason):
    # A time-out is no routing result, so it fails no net (tests/unit/test_reroute_timeout.py).
    folder = block["folder"] / f"reason_{kind}"
    folder.mkdir(parents=True, exist_ok=True)
    candidate = near_pair(block)[0]
    net = candidate.rips[0]
    odb = round_database(block, folder, [candidate])
    stalled_router(folder, monkeypatch, action)
    lines = []
    outcome = route(block, folder, [candidate], odb=odb, timeout_s=20.0, log=lines.append)
    monkeypatch.undo()

    assert re.fullmatch(reason, outcome.failed.get(net, "")), outcome.failed
    assert outcome.dropped == [candidate.id]
    failed = [line for line in lines if line.startswith(f"reroute of {net} failed: ")]
    assert len(failed) == 1 and "\n" not in failed[0] and re.fullmatch(reason, failed[0].split(": ", 1)[1]), lines


def test_marker_reason_names_rule_layer_place_and_other_nets():
    markers = [["Short", ["_050_", "_046_"], "M2", [1000, 2000, 1100, 2050]],
               ["Metal Spacing", ["_046_"], "M3", [3000, 3000, 3040, 3020]],
               ["Short", ["_050_", "_077_"], "M4", [0, 0, 10, 10]]]
    found = reroute._marker_reasons(markers, ["_046_"], 1000)
    assert found == {"_046_": "checker marker Short on M2 at (1.000, 2.000)-(1.100, 2.050) um with _050_, 2 markers in all"}
