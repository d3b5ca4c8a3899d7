import copy
import json
import shutil
import subprocess
import sys
import types
from pathlib import Path

import numpy as np
import pytest

from conftest import BUILD, ROOT, gcd_run, pdnaugment, sha256, tree_state, write_run
from pdnaugment import candidates, changes, driver, keep, runfile
from pdnaugment.occupancy import Occupancy
from pdnaugment.snapshot import SIGNAL_WIRE, Snapshot

SAME_SHAPES = ROOT / "tests" / "e2e" / "same_shapes.py"
CHECK = ROOT / "tests" / "e2e" / "reapply_check.py"

# gcd's clock at 2 ns instead of 310 ps, so that the earlier run's straps keep timing and its first round stands
RELAXED_PERIOD = 2000

# The earlier run is offered every fortieth strap that couples to no signal net and rips none, and one M7 strap
# whose stack rips net39 (the planted detour of the reroute loop's test, which routes clean when nothing is
# planted). Its selection ends on the benefit floor with one round and no revert, so a reapply that offers the same
# has nothing to add.
RIP = "VDD:M7:113:4023-5697:w32:rip"


def restricted(generate):
    def offer(snapshot, *arguments, **options):
        found = generate(snapshot, *arguments, **options)
        coupled = copy.deepcopy(found)
        driver._couple(snapshot, coupled)
        quiet = [candidate.id for candidate in coupled if not candidate.neighbours and not candidate.rips]
        wanted = set(quiet[::max(1, len(quiet) // 40)]) | {RIP}
        assert RIP in {candidate.id for candidate in found}, f"gcd no longer offers {RIP}"
        return [candidate for candidate in found if candidate.id in wanted]
    return offer


def relaxed_run(gcd, folder):
    data = gcd_run(gcd, folder)
    sdc = folder / "inputs" / "gcd.sdc"
    text = sdc.read_text()
    assert "set clk_period 310" in text
    sdc.write_text(text.replace("set clk_period 310", f"set clk_period {RELAXED_PERIOD}"))
    return data


@pytest.fixture(scope="module")
def identity(gcd, gcd_snapshot):
    """An earlier run on gcd, and reapply of its change list onto the very start it was made on."""
    folder = BUILD / "unit" / "test_reapply" / "identity"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    data = relaxed_run(gcd, folder)
    first = write_run(folder, data)
    data["output"]["folder"] = "again"
    again = write_run(folder, data, "again.toml")
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(candidates, "generate", restricted(candidates.generate))
        patch.setattr(driver, "CORES", 2)
        driver.run(first)
        earlier = folder / "earlier.jsonl"
        shutil.copyfile(folder / "out" / "changes.jsonl", earlier)
        driver.reapply(again, earlier)
    return {"folder": folder, "first": first, "again": again, "earlier": earlier, "out": folder / "out",
            "reapplied": folder / "again"}


def lines_of(path):
    return [json.loads(line) for line in Path(path).read_text().splitlines() if line.strip()]


def test_every_record_is_kept_on_its_own_start(identity):
    records = lines_of(identity["earlier"])[1:]
    kinds = [record["type"] for record in records if record["type"] != "via_def"]
    assert kinds.count("strap") >= 2 and "reroute" in kinds, f"the earlier run made too little to check: {kinds}"
    figures = json.loads((identity["reapplied"] / "figures.json").read_text())["reapply"]
    assert figures["records"] == {kind: kinds.count(kind) for kind in ("strap", "via", "reroute")}
    assert figures["kept"] == figures["checked"] == len(kinds)
    assert figures["passes"] == 1
    assert set(figures["dropped"]) == set(keep.REASONS) and not any(figures["dropped"].values())
    assert figures["removed"] == {"timing": 0, "reroute": 0, "widened": 0}
    assert figures["added"] == {"candidates": 0, "straps": 0, "vias": 0, "reroutes": 0}
    report = (identity["reapplied"] / "reapply.rpt").read_text().splitlines()
    assert (identity["reapplied"] / "hotspots.rpt").is_file()
    rows = [line.split(" ") for line in report if not line.startswith("#")]
    assert len(rows) == len(kinds) and all(row[5] == "kept" and len(row) == 6 for row in rows)
    assert [row[1] for row in rows] == kinds


def test_reapply_on_its_own_start_gives_the_same_shapes(identity):
    done = subprocess.run([sys.executable, str(SAME_SHAPES), str(identity["out"] / "augmented.odb"),
                           str(identity["reapplied"] / "augmented.odb"), "--changes",
                           str(identity["reapplied"] / "changes.jsonl")], capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stdout + done.stderr
    assert "1 rerouted nets as recorded" in done.stdout
    # the kept records, renumbered, are the whole list, under the revised start's header
    given, written = lines_of(identity["earlier"]), lines_of(identity["reapplied"] / "changes.jsonl")
    assert written[1:] == given[1:]
    head = written[0]
    assert head["design"] == "gcd" and head["die"] == given[0]["die"]
    assert head["input_sha256"] == sha256(identity["folder"] / "inputs" / "6_final.odb")
    assert head["run_sha256"] == sha256(identity["again"])


def test_the_reapplied_list_replays_onto_a_fresh_copy(identity):
    out = identity["folder"] / "replayed"
    result = pdnaugment("replay", identity["again"], "--changes", identity["reapplied"] / "changes.jsonl", "--out", out,
                        timeout=300)
    assert result.code == 0, result
    done = subprocess.run([sys.executable, str(SAME_SHAPES), str(identity["reapplied"] / "augmented.odb"),
                           str(out / "augmented.odb")], capture_output=True, text=True, timeout=300)
    assert done.returncode == 0, done.stdout + done.stderr


# refused lists

@pytest.fixture(scope="module")
def foreign(gcd, gcd_snapshot):
    """A gcd run file and a valid one-strap change list made on its input, to be spoilt one way at a time."""
    folder = BUILD / "unit" / "test_reapply" / "foreign"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    path = write_run(folder, gcd_run(gcd, folder))
    run = runfile.load(path)
    snapshot = Snapshot.load(gcd_snapshot)
    lefs = driver._lefs_of(run, snapshot)
    head = changes.header(snapshot.dbu, run.odb, lefs, path, run.block_budget_mv, snapshot.info["design"], snapshot.die)
    strap = {"type": "strap", "id": 1, "candidate": "c1", "net": "VDD", "layer": "M7", "box": [4288, 2403, 4320, 3537]}
    return {"folder": folder, "runfile": path, "head": head, "strap": strap}


def without(key):
    return lambda head, lines: (head.pop(key), lines)


def header_value(key, value):
    return lambda head, lines: (head.update({key: value}), lines)


def lef_hash(head, lines):
    name = sorted(head["lef_sha256"])[-1]
    head["lef_sha256"][name] = "0" * 64


def lef_name(head, lines):
    head["lef_sha256"]["asap7sc7p5t_other"] = "0" * 64


def unknown_kind(head, lines):
    lines.append(json.dumps({"type": "pin", "net": "VDD", "candidate": "c1"}))


def not_json(head, lines):
    lines.append("{not json")


# case: (spoiling of the list, words of which the error line must hold one)
REFUSALS = {
    "no_design": (without("design"), ["design"]),
    "no_die": (without("die"), ["die"]),
    "other_design": (header_value("design", "router"), ["router"]),
    "other_die": (header_value("die", [0, 0, 9000, 9000]), ["die"]),
    "other_dbu": (header_value("dbu", 2000), ["2000", "database units"]),
    "other_lef": (lef_hash, ["LEF"]),
    "extra_lef": (lef_name, ["LEF"]),
    "unknown_kind": (unknown_kind, ["pin", "type"]),
    "not_json": (not_json, ["JSON", "line 3"]),
}


@pytest.mark.parametrize("case", sorted(REFUSALS))
def test_a_foreign_list_is_refused_before_anything_is_written(foreign, case):
    spoil, words = REFUSALS[case]
    head = copy.deepcopy(foreign["head"])
    lines = [json.dumps(foreign["strap"])]
    spoil(head, lines)
    given = foreign["folder"] / f"{case}.jsonl"
    given.write_text("\n".join([json.dumps(head), *lines]) + "\n")
    output = foreign["folder"] / "out"
    output.mkdir(exist_ok=True)
    (output / "marker.txt").write_text("left here before the run\n")
    before, odb = tree_state(output), sha256(foreign["folder"] / "inputs" / "6_final.odb")
    result = pdnaugment("reapply", foreign["runfile"], "--changes", given, timeout=120)
    assert result.code == 2, result
    errors = [line for line in result.err.splitlines() if line.strip()]
    assert len(errors) == 1 and errors[0].startswith("pdnaugment: error:"), result
    assert any(word in errors[0] for word in words), f"the error line names none of {words}: {errors[0]}"
    assert "Traceback" not in result.out + result.err
    assert tree_state(output) == before, "reapply wrote into the output folder before refusing"
    assert sha256(foreign["folder"] / "inputs" / "6_final.odb") == odb


# planted drops, checked without the method

@pytest.fixture(scope="module")
def planted(gcd, gcd_snapshot):
    """The gcd run file, snapshot and candidates, for lists with planted faults."""
    folder = BUILD / "unit" / "test_reapply" / "planted"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    path = write_run(folder, gcd_run(gcd, folder))
    snapshot = Snapshot.load(gcd_snapshot)
    offered = candidates.generate(snapshot, protect=[], guard_um=0.1, keep_clear_over_pins=True)
    offered = [candidate for candidate in (driver._own_cuts_apart(one, snapshot.vias) for one in offered)
               if candidate is not None]
    offered = [candidate for candidate in (driver._pads_inside(one, snapshot.vias) for one in offered)
               if candidate is not None]
    driver._couple(snapshot, offered)
    return {"folder": folder, "runfile": path, "snapshot": snapshot, "offered": offered}


def write_list(planted, name, chosen, edit=None, reroutes=()):
    run = runfile.load(planted["runfile"])
    snapshot = planted["snapshot"]
    lefs = driver._lefs_of(run, snapshot)
    via_defs, records = changes.candidate_records(chosen, reroutes=reroutes)
    if edit is not None:
        edit(records)
    head = changes.header(snapshot.dbu, run.odb, lefs, planted["runfile"], run.block_budget_mv,
                          snapshot.info["design"], snapshot.die)
    return changes.write(planted["folder"] / f"{name}.jsonl", head, via_defs, records)


def check(planted, path, snapshot=None, slack=None, budgets=None, protect=()):
    run = runfile.load(planted["runfile"])
    run.protect["nets"] = list(protect)
    snapshot = snapshot or planted["snapshot"]
    given = keep.Given(path)
    folder = planted["folder"] / f"{Path(path).stem}.work"
    folder.mkdir(exist_ok=True)
    given.check(run, snapshot, driver._lefs_of(run, snapshot), folder)
    kept = keep.Kept(given, run, snapshot, slack or {}, budgets or {}, 1.0, lambda line: None)
    kept.check()
    return kept


def outcome(kept, candidate=None):
    """[(kind, status, reason)] of the records, of one candidate when given."""
    return [(entry.kind, entry.status, entry.reason) for entry in kept.entries
            if candidate is None or entry.record["candidate"] == candidate]


def points(candidate):
    found = {}
    for via in candidate.vias:
        found.setdefault(tuple(via.at), []).append(via)
    return found


def pick(planted, test, count=1):
    found = [candidate for candidate in planted["offered"] if test(candidate)]
    assert len(found) >= count, "gcd offers no candidate of the kind this test needs"
    return found[:count]


def stacked(candidate):
    return not candidate.rips and candidate.straps[0].layer == "M7" and len(points(candidate)) >= 3 \
        and all(len(vias) > 1 for vias in points(candidate).values())


def two_direct(candidate):
    return not candidate.rips and candidate.straps[0].layer == "M3" and len(points(candidate)) == 2


def test_clean_candidates_are_kept(planted):
    chosen = pick(planted, stacked) + pick(planted, two_direct)
    kept = check(planted, write_list(planted, "clean", chosen))
    assert {status for _, status, _ in outcome(kept)} == {"kept"} and kept.passes == 1
    assert kept.ids == [candidate.id for candidate in chosen]
    for old, new in zip(chosen, kept.candidates):
        assert new.straps == old.straps and new.vias == old.vias and new.tie_points == old.tie_points
        assert sorted(new.shapes) == sorted(map(tuple, np.asarray(old.shapes).tolist()))
        assert sorted(new.cuts) == sorted(map(tuple, np.asarray(old.cuts).tolist()))
        assert new.tracks == old.tracks and new.region == old.region


def test_report_counts_the_kept_records_that_the_output_holds(planted):
    # The output list holds every kept record, so each stays kept and nothing counts as added or removed.
    chosen = pick(planted, stacked) + pick(planted, two_direct)
    path = write_list(planted, "reported", chosen)
    kept = check(planted, path)
    folder = planted["folder"] / "reported"
    folder.mkdir(exist_ok=True)
    shutil.copyfile(path, folder / "changes.jsonl")
    selection = types.SimpleNamespace(reverted=set(), refused={})
    figures = kept.report(folder, [candidate.id for candidate in chosen], selection, lambda line: None)
    assert figures["kept"] == figures["checked"] == len(kept.entries)
    assert not any(figures["removed"].values())
    assert figures["added"] == {"candidates": 0, "straps": 0, "vias": 0, "reroutes": 0}
    rows = [line.split(" ") for line in (folder / "reapply.rpt").read_text().splitlines() if not line.startswith("#")]
    assert len(rows) == len(kept.entries) and all(row[5] == "kept" for row in rows)


def test_every_candidate_that_gcd_offers_passes_on_its_own_start(planted):
    # Those that rip a net have no reroute record here, so their stacks would not land.
    chosen = [candidate for candidate in planted["offered"] if not candidate.rips]
    kept = check(planted, write_list(planted, "everything", chosen))
    lost = [entry.line_text() for entry in kept.entries if entry.status != "kept"]
    assert not lost and len(kept.entries) > 10000, lost[:5]


def test_a_strap_of_a_net_that_is_gone_takes_its_vias(planted):
    chosen = pick(planted, two_direct)

    def rename(records):
        records[0]["net"] = "VDD_before"

    kept = check(planted, write_list(planted, "net_gone", chosen, rename))
    assert outcome(kept) == [("strap", "dropped", "net_gone")] + [("via", "dropped", "candidate_dropped")] * 2


def test_a_strap_off_its_track_or_layer_is_dropped(planted):
    first, second, third = pick(planted, two_direct, 3)

    def spoil(records):
        straps = [record for record in records if record["type"] == "strap"]
        straps[0]["box"] = [straps[0]["box"][0] + 1, straps[0]["box"][1], straps[0]["box"][2] + 1, straps[0]["box"][3]]
        straps[1]["box"] = [straps[1]["box"][0] - 18, straps[1]["box"][1], straps[1]["box"][2] + 18, straps[1]["box"][3]]
        straps[2]["layer"] = "M2"

    kept = check(planted, write_list(planted, "off_track", [first, second, third], spoil))
    for candidate in (first, second, third):
        assert outcome(kept, candidate.id)[0] == ("strap", "dropped", "off_track")
    assert "off the M3 tracks" in kept.entries[0].detail and "width 54" in kept.entries[3].detail


def test_a_via_off_its_rail_leaves_one_tie(planted):
    chosen = pick(planted, two_direct)

    def move(records):
        via = [record for record in records if record["type"] == "via"][1]
        via["at"] = [via["at"][0], via["at"][1] + 100]

    kept = check(planted, write_list(planted, "landing_gone", chosen, move))
    assert outcome(kept) == [("strap", "dropped", "too_few_ties"), ("via", "dropped", "candidate_dropped"),
                             ("via", "dropped", "landing_gone")]
    assert kept.entries[2].detail.startswith("no VDD wire on M2 holds") or \
        kept.entries[2].detail.startswith("no VSS wire on M2 holds")


def test_a_signal_wire_over_a_landing_pad_breaks_its_stack(planted):
    candidate = pick(planted, stacked)[0]
    at, vias = next(iter(points(candidate).items()))
    snapshot = planted["snapshot"]
    # a wire of a signal net across the stack's M4 pad, as a netlist drop could route one
    net = next(net["id"] for net in snapshot.nets if net["type"] == "SIGNAL")
    wire = [net, 4, at[0] - 200, at[1] - 12, at[0] + 200, at[1] + 12, SIGNAL_WIRE]
    kept = check(planted, write_list(planted, "landing_blocked", [candidate]), revised(snapshot, [wire]))
    found = outcome(kept)
    at_point = [(kind, status, reason) for entry, (kind, status, reason) in zip(kept.entries, found)
                if entry.kind == "via" and tuple(entry.record["at"]) == at]
    assert len(at_point) == len(vias)
    assert {reason for _, _, reason in at_point} == {"landing_blocked", "stack_broken"}
    assert ("via", "dropped", "landing_blocked") in at_point
    others = [item for entry, item in zip(kept.entries, found) if tuple(entry.record.get("at", ())) != at]
    assert {status for _, status, _ in others} == {"kept"}, "the strap keeps its other tie points"


def revised(snapshot, shapes=(), macros=()):
    """The snapshot with extra shape rows and macros, as a netlist drop could leave the start."""
    arrays = {"shapes": np.vstack([snapshot.shapes, np.array(shapes, np.int64).reshape(-1, 7)]),
              "cut_shapes": snapshot.cut_shapes, "supply_vias": snapshot.supply_vias, "inst_name": snapshot.inst_name,
              "inst_box": snapshot.inst_box, "inst_macro": snapshot.inst_macro, "inst_master": snapshot.inst_master}
    return Snapshot(dict(snapshot.info, macros=list(snapshot.macros) + list(macros)), arrays)


def test_a_strap_under_a_new_halo_or_over_a_feed_pin_or_on_a_taken_track_is_dropped(planted):
    snapshot = planted["snapshot"]
    first, second, third = pick(planted, stacked, 3)
    x0, y0, x1, y1 = first.straps[0].box
    halo = [x0 - 500, y0, x1 + 500, (y0 + y1) // 2]
    macro = {"name": "planted_ram", "master": "fakeram7_256x32", "box": [halo[0] + 100, halo[1] + 100, halo[2] - 100,
             halo[3] - 100], "halo": halo, "pin_layers": ["M4"], "obstruction_layers": ["M4"]}
    # a signal wire along the middle of the third strap's track
    net = next(net["id"] for net in snapshot.nets if net["type"] == "SIGNAL" and not net.get("protected"))
    box = third.straps[0].box
    middle = (box[1] + box[3]) // 2
    wire = [net, 7, box[0], middle - 100, box[2], middle + 100, SIGNAL_WIRE]
    feed = next(box for level, box in snapshot.feed_boxes("VDD"))

    def across_the_feed(records):
        strap = [record for record in records if record["type"] == "strap"][1]
        strap["box"] = [strap["box"][0], feed[1] - 600, strap["box"][2], feed[3] + 600]

    path = write_list(planted, "fixed_places", [first, second, third], across_the_feed)
    kept = check(planted, path, revised(snapshot, [wire], [macro]))
    assert outcome(kept, first.id)[0] == ("strap", "dropped", "keep_out") and "planted_ram" in kept.entries[0].detail
    assert outcome(kept, second.id)[0] == ("strap", "dropped", "reserved_landing")
    assert outcome(kept, third.id)[0] == ("strap", "dropped", "track_taken")
    for candidate in (first, second, third):
        assert {reason for _, _, reason in outcome(kept, candidate.id)[1:]} == {"candidate_dropped"}


def test_metal_within_the_guard_of_a_protected_net_is_dropped(planted):
    snapshot = planted["snapshot"]
    occupancy = Occupancy(snapshot)

    def beside_signal(candidate):
        if candidate.rips or len(points(candidate)) < 2:
            return False
        strap = candidate.straps[0]
        level = snapshot.layer(strap.layer).level
        near = occupancy.neighbours(level, [strap.box], snapshot.net_id[candidate.net], 90)[0]
        return any(snapshot.net_type[net] == "SIGNAL" for net in near)

    candidate = pick(planted, beside_signal)[0]
    strap = candidate.straps[0]
    level = snapshot.layer(strap.layer).level
    near = occupancy.neighbours(level, [strap.box], snapshot.net_id[candidate.net], 90)[0]
    net = next(snapshot.net_name[other] for other in sorted(near) if snapshot.net_type[other] == "SIGNAL")
    kept = check(planted, write_list(planted, "protected", [candidate]), protect=[net])
    assert outcome(kept)[0] == ("strap", "dropped", "protected") and net in kept.entries[0].detail
    assert {reason for _, _, reason in outcome(kept)[1:]} == {"candidate_dropped"}


def test_coupling_counts_in_the_order_of_the_list(planted):
    pairs = {}
    for candidate in planted["offered"]:
        if candidate.rips:
            continue
        for net, length in candidate.neighbours.items():
            if length > 0.2:
                pairs.setdefault(net, []).append((candidate, length))
    net, members = next((net, members) for net, members in sorted(pairs.items()) if len(members) >= 2)
    (first, one), (second, two) = members[:2]
    slack = {net: -1.0}

    # alone under the budget, together over it: the second in the list goes
    budget = one + two / 2
    kept = check(planted, write_list(planted, "coupling", [first, second]), slack=slack, budgets={net: budget})
    assert {status for _, status, _ in outcome(kept, first.id)} == {"kept"}
    assert outcome(kept, second.id)[0] == ("strap", "dropped", "coupling")
    assert {reason for _, _, reason in outcome(kept, second.id)[1:]} == {"candidate_dropped"}

    # alone at its budget
    kept = check(planted, write_list(planted, "coupling_alone", [first]), slack=slack, budgets={net: one})
    assert outcome(kept, first.id)[0] == ("strap", "dropped", "coupling") and "alone" in kept.entries[0].detail


def test_coupling_spares_the_metal_that_an_earlier_trial_kept(planted):
    # The same pair as above, in a list whose run's trial kept the second by re-timing: no budget drops it.
    pairs = {}
    for candidate in planted["offered"]:
        if candidate.rips:
            continue
        for net, length in candidate.neighbours.items():
            if length > 0.2:
                pairs.setdefault(net, []).append((candidate, length))
    net, members = next((net, members) for net, members in sorted(pairs.items()) if len(members) >= 2)
    (first, one), (second, two) = members[:2]
    path = write_list(planted, "coupling_tried", [first, second])
    lines = path.read_text().splitlines()
    head = json.loads(lines[0])
    head["decisions"] = {"round": 1, "stop": "floor", "reverted": [], "reroute": [], "tightened": {},
                         "tried": [second.id], "scenarios": ["func-zero"], "worst_mv": {"VDD": [1.0]},
                         "excess_mv": [0.0]}
    path.write_text("\n".join([json.dumps(head), *lines[1:]]) + "\n")
    kept = check(planted, path, slack={net: -1.0}, budgets={net: min(one, two) / 2})
    assert outcome(kept, first.id)[0] == ("strap", "dropped", "coupling")
    assert {status for _, status, _ in outcome(kept, second.id)} == {"kept"}


# reroutes, planted on the identity run's list

def reroute_list(identity, name, edit):
    records = lines_of(identity["earlier"])
    edit(records)
    path = identity["folder"] / f"{name}.jsonl"
    path.write_text("".join(json.dumps(record) + "\n" for record in records))
    return path


def check_identity(identity, path, slack=None, protect=()):
    run = runfile.load(identity["again"])
    run.protect["nets"] = list(protect)
    snapshot = Snapshot.load(identity["reapplied"] / "work" / "snapshot")
    given = keep.Given(path)
    folder = identity["folder"] / f"{Path(path).stem}.work"
    folder.mkdir(exist_ok=True)
    given.check(run, snapshot, driver._lefs_of(run, snapshot), folder)
    kept = keep.Kept(given, run, snapshot, slack or {}, {}, 1.0, lambda line: None)
    kept.check()
    return kept


def the_reroute(records):
    return next(record for record in records if record["type"] == "reroute")


def test_a_renamed_reroute_net_drops_the_stack_that_needed_it(identity):
    def rename(records):
        the_reroute(records)["net"] = "net39_before"

    kept = check_identity(identity, reroute_list(identity, "renamed", rename))
    mine = [entry for entry in kept.entries if entry.record["candidate"] == RIP]
    assert [(entry.kind, entry.reason) for entry in mine if entry.kind == "reroute"] == [("reroute", "net_gone")]
    blocked = [entry for entry in mine if entry.reason == "landing_blocked"]
    assert blocked and "net39" in blocked[0].detail, [entry.line_text() for entry in mine]
    assert all(entry.status == "kept" for entry in kept.entries if entry.record["candidate"] != RIP)


def test_a_reroute_of_a_changed_or_guarded_or_protected_net_is_dropped(identity):
    def relabel(records):
        the_reroute(records)["net"] = "net40"

    kept = check_identity(identity, reroute_list(identity, "relabelled", relabel))
    assert [entry.reason for entry in kept.entries if entry.kind == "reroute"] == ["net_changed"]
    plain = reroute_list(identity, "plain", lambda records: None)
    kept = check_identity(identity, plain, slack={"net39": 0.002})
    assert [entry.reason for entry in kept.entries if entry.kind == "reroute"] == ["guarded_net"]
    # once the reroute is gone, the next pass meets net39's own wiring at the stack, and a third drops nothing
    assert kept.passes == 3
    assert "landing_blocked" in [entry.reason for entry in kept.entries if entry.record["candidate"] == RIP]
    kept = check_identity(identity, plain, protect=["net39"])
    assert [entry.reason for entry in kept.entries if entry.kind == "reroute"] == ["protected"]


def test_a_reroute_whose_wiring_meets_another_net_is_dropped(identity):
    snapshot = Snapshot.load(identity["reapplied"] / "work" / "snapshot")
    shapes = snapshot.shapes
    other = shapes[(shapes[:, 1] == 3) & (shapes[:, 6] == SIGNAL_WIRE) & (shapes[:, 0] != snapshot.net_id["net39"])
                   & (shapes[:, 5] - shapes[:, 3] > 200)][0]
    x, y = int(other[2] + other[4]) // 2, int(other[3] + other[5]) // 2

    def cross(records):
        # a stub of net39 on M3 across another net's wire
        the_reroute(records)["wiring"] += [["path", "M3", "ROUTED"], ["point", x, y - 50], ["point", x, y + 50]]

    kept = check_identity(identity, reroute_list(identity, "crossing", cross))
    entry = next(entry for entry in kept.entries if entry.kind == "reroute")
    assert entry.reason == "wiring_blocked" and snapshot.net_name[int(other[0])] in entry.detail


# the end-to-end check

def test_the_check_passes_a_report_that_keeps_every_record(identity):
    done = subprocess.run([sys.executable, str(CHECK), str(identity["reapplied"]), str(identity["earlier"])],
                          capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stdout + done.stderr


def test_the_check_fails_on_a_dropped_record(identity, tmp_path):
    copied = tmp_path / "reapplied"
    copied.mkdir()
    report = (identity["reapplied"] / "reapply.rpt").read_text().splitlines()
    row = next(index for index, line in enumerate(report) if not line.startswith("#"))
    report[row] = report[row].replace(" kept", " dropped track_taken planted", 1)
    (copied / "reapply.rpt").write_text("\n".join(report) + "\n")
    shutil.copyfile(identity["reapplied"] / "figures.json", copied / "figures.json")
    done = subprocess.run([sys.executable, str(CHECK), str(copied), str(identity["earlier"])], capture_output=True,
                          text=True, timeout=60)
    assert done.returncode == 1, done.stdout + done.stderr
    assert "track_taken" in done.stdout + done.stderr


def test_the_check_cannot_run_without_a_report(identity, tmp_path):
    done = subprocess.run([sys.executable, str(CHECK), str(tmp_path), str(identity["earlier"])], capture_output=True,
                          text=True, timeout=60)
    assert done.returncode == 2, done.stdout + done.stderr


def test_the_moved_run_file_reads_the_same_inputs(identity, tmp_path):
    copy = tmp_path / "moved.toml"
    done = subprocess.run([sys.executable, str(ROOT / "tests" / "e2e" / "moved_run.py"), str(identity["first"]),
                           str(tmp_path / "elsewhere"), str(copy)], capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stdout + done.stderr
    first, moved = runfile.load(identity["first"]), runfile.load(copy)
    assert moved.output == (tmp_path / "elsewhere").resolve() and moved.output != first.output
    for name in ("odb", "spef", "liberty", "memory_currents", "supply", "layers", "protect", "timing", "limits",
                 "memory"):
        assert getattr(moved, name) == getattr(first, name), name
    assert [vars(mode) for mode in moved.modes] == [vars(mode) for mode in first.modes]
