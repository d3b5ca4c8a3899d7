import json
import re
import shutil
from pathlib import Path

import numpy as np
import pytest

from conftest import BUILD, openroad_python
from pdnaugment import candidates, changes, reroute
from pdnaugment.odb import window
from pdnaugment.snapshot import SIGNAL_WIRE, Snapshot
from test_reroute_session import APPLY, markers, round_database, run_script, spliced, too_close

HERE = Path(__file__).resolve().parent
FOLDER = BUILD / "unit" / "test_reroute_held"

# A candidate whose ripped net has its pins on the die's left edge, so that nets with pins on the right half lie
# more than twice the 2 um margin from it, where a session held nets by their pins boxes.
CANDIDATE = "VDD:M5:12:787-7313:w24:rip"


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def meets(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def planted(text, net, lines):
    """A DEF's text with lines added to the wiring of net."""
    head = re.search(rf"^\s*- {re.escape(net)} .*?;$", text, re.M | re.S)
    assert head, f"no net {net} in the DEF"
    body = head.group(0)[:-1].rstrip()
    assert "ROUTED" in body, f"{net} has no wiring to add to"
    return text[:head.start()] + body + "".join(f"\n      NEW {line}" for line in lines) + " ;" + text[head.end():]


def wire_path(snapshot, row, kind):
    """The wiring steps of a wire along a segment row (level, x0, y0, x1, y1) at its layer's width, with default
    extensions, and the wire's own row."""
    level, x0, y0, x1, y1 = row
    layer = snapshot.layer(int(level))
    half = layer.width // 2
    if x1 - x0 >= y1 - y0:
        y = (y0 + y1) // 2
        return [["path", layer.name, kind], ["point", x0 + half, y], ["point", x1 - half, y]], \
            (level, x0, y - half, x1, y + half)
    x = (x0 + x1) // 2
    return [["path", layer.name, kind], ["point", x, y0 + half], ["point", x, y1 - half]], \
        (level, x - half, y0, x + half, y1)


# the index of the DEF

def test_index_finds_wiring_that_leaves_its_pins_box(gcd, gcd_snapshot):
    # Mutation caught: an index that reads only the first path of each net's wiring. Every net with exported
    # metal in an area is found there, and a wire planted far from its net's pins is found where it runs.
    shot = Snapshot.load(gcd_snapshot)
    lefs = [str(path) for path in changes.find_lefs([shot.info["tech"], *shot.info["libs"]],
                                                     changes.default_lef_folders(gcd["odb"])).values()]
    die = window.Die(gcd["def"], lefs)
    signal = shot.shapes[(shot.shapes[:, 6] == SIGNAL_WIRE) & (shot.shapes[:, 0] >= 0)]
    rows = np.random.default_rng(5).integers(0, shot.die[2], (60, 2))
    for x, y in rows.tolist():
        area = (x, y, x + 1500, y + 900)
        hit = ((signal[:, 2] <= area[2]) & (area[0] <= signal[:, 4]) & (signal[:, 3] <= area[3])
               & (area[1] <= signal[:, 5]))
        exported = {shot.net_name[net] for net in np.unique(signal[hit, 0]).tolist()}
        assert exported <= die.wired(area), f"the index misses {sorted(exported - die.wired(area))[:5]} in {area}"

    # a wire on M4 across the die's lower left corner, planted into a net whose pins lie in the upper right
    boxes = {name: die.component_boxes[[die.component_index[cell] for cell, _ in connections if cell != "PIN"]]
             for name, connections, _, wiring in die.nets if wiring and any(cell != "PIN" for cell, _ in connections)}
    corner = (500, 500, 2500, 2500)
    far = sorted(name for name, found in boxes.items()
                 if found[:, 0].min() > 5000 and found[:, 1].min() > 5000 and name not in die.wired(corner))
    assert far, "gcd has no wired net in its upper right corner"
    folder = FOLDER / "index"
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "planted.def"
    path.write_text(planted(Path(gcd["def"]).read_text(), far[0], ["M4 ( 600 1500 ) ( 2400 * )"]))
    assert far[0] in window.Die(path, lefs).wired(corner)


# the whole-die check

@pytest.fixture(scope="module")
def die_wiring(gcd_snapshot):
    shot = Snapshot.load(gcd_snapshot)
    return shot, reroute.DieWiring(shot)


def signal_rows(shot, level):
    rows = shot.shapes[(shot.shapes[:, 6] == SIGNAL_WIRE) & (shot.shapes[:, 0] >= 0) & (shot.shapes[:, 1] == level)]
    return rows


def test_whole_die_check_finds_a_short_to_any_net(die_wiring):
    # Mutations caught: blocked() that skips the die's own wiring, one that counts the rerouted net's own old
    # wiring, and one that ignores the new wiring of the nets rerouted with it.
    shot, wiring = die_wiring
    rows = signal_rows(shot, 3)
    far = rows[0]
    other = shot.net_name[int(far[0])]
    mine = next(name for net, name in shot.net_name.items() if net != far[0] and shot.net_type[net] == "SIGNAL"
                and (rows[:, 0] == net).any())
    on_far = [(3, *far[2:6].tolist())]
    reason = wiring.blocked(mine, on_far, [])
    assert other in reason and reason.startswith("M3 metal at"), reason

    # its own old wiring is no obstacle
    own = rows[rows[:, 0] == shot.net_id[mine]][0]
    assert wiring.blocked(mine, [(3, *own[2:6].tolist())], []) == ""

    # the other net rerouted away: its old wiring is gone, its new wiring counts
    assert wiring.blocked(mine, on_far, [], {other: ([(3, -5000, -5000, -4000, -4976)], [])}) == ""
    assert other in wiring.blocked(mine, [(3, -4500, -4990, -4200, -4966)], [],
                                   {other: ([(3, -5000, -5000, -4000, -4976)], [])})


def test_whole_die_check_keeps_the_minimum_spacing_and_checks_cuts(die_wiring):
    # Mutations caught: blocked() that counts overlap only, and one that skips cuts.
    shot, wiring = die_wiring
    spacing = shot.layer(4).min_spacing
    theirs = {"far": ([(4, -6000, -6000, -5000, -5976)], [])}
    name = shot.net_name[next(net for net, kind in shot.net_type.items() if kind == "SIGNAL")]
    assert wiring.blocked(name, [(4, -6000, -5976 + spacing, -5000, -5952 + spacing)], [], theirs) == ""
    assert wiring.blocked(name, [(4, -6000, -5977 + spacing, -5000, -5953 + spacing)], [], theirs) != ""
    cuts = shot.cut_shapes[(shot.cut_shapes[:, 0] >= 0) & ~np.isin(shot.cut_shapes[:, 0],
                                                                    [shot.net_id[net] for net in shot.supplies()])]
    cut = cuts[0]
    owner = shot.net_name[int(cut[0])]
    other = next(net for net in shot.net_name.values() if net != owner and net not in shot.supplies())
    reason = wiring.blocked(other, [], [(int(cut[1]), *cut[2:6].tolist())])
    assert owner in reason and " cut at " in reason, reason


# a planted net whose wiring leaves its pins box across a reroute's area

@pytest.fixture(scope="module")
def case(gcd, gcd_snapshot):
    """The clean reroute of CANDIDATE on gcd, and gcd with a far net's wire planted on its new wiring."""
    if FOLDER.exists():
        shutil.rmtree(FOLDER / "case", ignore_errors=True)
    folder = FOLDER / "case"
    folder.mkdir(parents=True)
    odb = folder / "6_final.odb"
    shutil.copy(gcd["odb"], odb)
    shot = Snapshot.load(gcd_snapshot)
    found = {candidate.id: candidate for candidate in candidates.generate(shot)}
    assert CANDIDATE in found and len(found[CANDIDATE].rips) == 1, f"gcd no longer offers {CANDIDATE}"
    candidate = found[CANDIDATE]
    net = candidate.rips[0]
    names = [shot.info["tech"], *shot.info["libs"]]
    lefs = changes.find_lefs(names, changes.default_lef_folders(odb))
    lef_list = [lefs[name] for name in names]
    clean = {"folder": folder, "odb": odb, "snapshot": shot, "lefs": lefs}

    # the clean reroute, its area and the nets it held
    database = round_database(clean, folder / "clean", [candidate])
    outcome = reroute.route(database, [candidate], set(), folder / "clean" / "route", threads=2, lefs=lef_list)
    assert net in outcome.wiring, outcome.failed
    where = folder / "clean" / "route" / next(each["session"] for each in outcome.sessions
                                             if each["session"].startswith("route"))
    settings = json.loads((where / "settings.json").read_text())
    every = json.loads((folder / "clean" / "route" / "plan0" / "result.json").read_text())["every"]
    area = grown(every[net], 4000)

    # the new wiring's segments that lie clear of the net's old wiring, so a wire there is legal in the input
    old = [tuple(int(value) for value in row[1:6]) for row in shot.shapes[(shot.shapes[:, 0] == shot.net_id[net])
                                                                         & (shot.shapes[:, 6] == SIGNAL_WIRE)]]
    segments = [row for row in outcome.shapes[net] if 2 <= row[0] <= 6 and not too_close({"snapshot": shot}, [row], old)
                and max(row[3] - row[1], row[4] - row[2]) > 4 * min(row[3] - row[1], row[4] - row[2])
                and min(row[3] - row[1], row[4] - row[2]) == shot.layer(int(row[0])).width]
    assert segments, f"the reroute of {net} uses no track that its old wiring leaves free"

    # a far signal net that the clean session did not hold
    nets = {entry["name"]: entry for entry in shot.nets}
    routed = set(shot.net_name[net_id] for net_id in np.unique(shot.shapes[shot.shapes[:, 6] == SIGNAL_WIRE, 0]))
    far = sorted(other for other, box in every.items()
                 if box is not None and other != net and nets[other]["type"] == "SIGNAL" and other in routed
                 and gap(box, every[net]) > 5000 and other not in settings["near"])
    assert far, f"gcd has no routed net with its pins more than 5 um from those of {net}"

    # The far net's wiring gets a wire along each of those segments, as a reroute record that the apply step
    # encodes into a copy of gcd.
    completed = openroad_python(HERE / "net_wiring.py", odb, far[0])
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    steps = json.loads(completed.stdout.strip().splitlines()[-1])
    paths, rows = zip(*(wire_path(shot, row, steps[0][2]) for row in segments))
    head = changes.header(shot.dbu, odb, lefs, None, 33.9)
    plant = changes.write(folder / "plant.jsonl", head, [], [{"type": "reroute", "net": far[0], "candidate": "plant",
                                                                 "wiring": steps + [step for path in paths for step in path]}])
    run_script(APPLY, odb, plant, folder / "planted")
    planted_odb = folder / "planted" / "augmented.odb"
    block = {"folder": folder, "odb": planted_odb, "snapshot": shot, "lefs": lefs, "lef_list": lef_list}
    block["input_markers"] = markers(planted_odb, folder, "planted_check")
    return {"block": block, "candidate": candidate, "net": net, "far": far[0], "rows": list(rows), "area": area,
            "every": every, "paths": paths, "clean": outcome}


def session_of(outcome, folder):
    where = Path(folder) / next(each["session"] for each in outcome.sessions if each["session"].startswith("route"))
    return where, json.loads((where / "settings.json").read_text())


def test_planted_net_is_held_in_the_session_and_routed_around(case):
    # Mutation caught: route() that holds the nets whose pins boxes lie within twice the margin of the routed
    # net's (the rule before), so that the planted net is neither held nor written with its wiring, and the
    # reroute runs over it.
    block, candidate, net, far = case["block"], case["candidate"], case["net"], case["far"]
    assert gap(case["every"][far], case["every"][net]) > 5000
    assert all(meets(row[1:], case["area"]) for row in case["rows"]), "the planted wire leaves the reroute's area"
    folder = block["folder"] / "held"
    database = round_database(block, folder, [candidate])
    outcome = reroute.route(database, [candidate], set(), folder / "route", threads=2, lefs=block["lef_list"])

    where, settings = session_of(outcome, folder / "route")
    assert far in settings["near"], f"{far} is not held in the session of {net}"
    statement = re.search(rf"^\s*- {re.escape(far)} .*?;$", (where / "window.def").read_text(), re.M | re.S)
    assert statement, f"the window DEF of {net} has no {far}"
    for path in case["paths"]:
        (_, layer, _), (_, x, y), _ = path
        assert re.search(rf"NEW {layer} \( {x} {y} \)", statement.group(0)), f"no planted {layer} wire at {x} {y}"
    assert net in outcome.wiring and outcome.failed == {}, outcome.failed
    assert too_close(block, outcome.shapes[net], case["rows"]) == [], f"the reroute of {net} runs over {far}"
    assert case["clean"].shapes[net] != outcome.shapes[net]
    found = sorted(set(markers(spliced(block, folder, [candidate], outcome), folder, "spliced_check"))
                   - set(block["input_markers"]))
    assert [marker for marker in found if net in marker[1]] == [], found


def test_reroute_over_an_unseen_net_is_refused_by_the_whole_die_check(case, monkeypatch):
    # Mutation caught: route() without the whole-die check, which splices the reroute although it shorts the
    # planted net. The session is made blind to the planted net, as every session was to such wiring before.
    block, candidate, net, far = case["block"], case["candidate"], case["net"], case["far"]
    wired = window.Die.wired
    monkeypatch.setattr(window.Die, "wired", lambda die, area: wired(die, area) - {far})
    folder = block["folder"] / "blind"
    database = round_database(block, folder, [candidate])
    outcome = reroute.route(database, [candidate], set(), folder / "route", threads=2, lefs=block["lef_list"])
    monkeypatch.undo()

    where, settings = session_of(outcome, folder / "route")
    assert far not in settings["near"]
    routed = json.loads((where / "result.json").read_text())["nets"][net]["metal"]
    assert too_close(block, [tuple(row) for row in routed], case["rows"]), "the blind session did not run over the plant"
    assert net not in outcome.wiring and outcome.dropped == [candidate.id]
    assert outcome.failed[net].startswith("whole-die check: ") and far in outcome.failed[net], outcome.failed


def test_nets_whose_areas_meet_are_routed_in_turns(case):
    # Mutation caught: turns that part only nets whose pins lie within twice the margin of each other, so that
    # two nets whose areas overlap are routed side by side, each blind to the other's new wiring.
    block, every = case["block"], case["every"]
    shot = block["snapshot"]
    single = sorted((each for each in candidates.generate(shot) if len(each.rips) == 1 and every.get(each.rips[0])),
                    key=lambda each: each.id)
    pair = None
    for number, first in enumerate(single):
        for second in single[number + 1:]:
            if 4500 < gap(every[first.rips[0]], every[second.rips[0]]) < 7500:
                claims = candidates.Claims(shot)
                claims.take(first)
                if claims.fits(second):
                    pair = [first, second]
                    break
        if pair:
            break
    assert pair, "gcd has no two fitting candidates whose nets' pins lie 4.5 to 7.5 um apart"
    folder = block["folder"] / "turns"
    database = round_database(block, folder, pair)
    outcome = reroute.route(database, pair, set(), folder / "route", threads=2, lefs=block["lef_list"])
    sessions = [json.loads((folder / "route" / each["session"] / "settings.json").read_text())
                for each in outcome.sessions if each["session"].startswith("route")]
    assert [settings["route"] for settings in sessions] == [[pair[0].rips[0]], [pair[1].rips[0]]], sessions
    assert pair[0].rips[0] in sessions[1]["wiring"], "the second net was not routed on the first one's new wiring"


def test_whole_die_check_sees_supply_metal_and_forgets_dropped_candidates(case):
    # Mutations caught: a die's wiring without the supply nets, and forget() that keeps a dropped candidate's
    # strap, on which a later session may route.
    block, candidate = case["block"], case["candidate"]
    folder = block["folder"] / "supply"
    wiring = reroute.DieWiring(reroute._die_snapshot(round_database(block, folder, [candidate]), folder / "die"))
    strap = candidate.straps[0]
    row = [(block["snapshot"].layer(strap.layer).level, *strap.box)]
    reason = wiring.blocked(case["net"], row, [])
    assert f"overlaps {candidate.net} at" in reason, reason
    wiring.forget(candidate)
    assert wiring.blocked(case["net"], row, []) == ""
