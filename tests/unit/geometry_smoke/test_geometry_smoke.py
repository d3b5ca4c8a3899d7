"""Smoke tests of the geometry on the routed gcd block: candidates, their legality, and the router's checker."""

import subprocess
from pathlib import Path

import numpy as np
import pytest

from conftest import ROOT, openroad_python
from pdnaugment import candidates, changes
from pdnaugment.occupancy import Occupancy
from pdnaugment.snapshot import SIGNAL_WIRE, Snapshot
from pdnaugment.vias import ViaBuilder

APPLY = ROOT / "pdnaugment" / "odb" / "apply.py"
DUMP = ROOT / "pdnaugment" / "odb" / "dump.py"

CHECK = """
read_db {odb}
set block [ord::get_db_block]
drt::check_drc -output_file {report} -marker_name smoke
set category [$block findMarkerCategory smoke]
puts "MARKERS [expr {{$category eq "NULL" ? 0 : [$category getMarkerCount]}}]"
foreach net {{VDD VSS}} {{
    if {{[catch {{check_power_grid -net $net}} message]}} {{ puts "GRID $net FAILED $message" }} else {{ puts "GRID $net PASSED" }}
}}
"""


@pytest.fixture(scope="module")
def found(gcd_snapshot):
    shot = Snapshot.load(gcd_snapshot)
    return shot, candidates.generate(shot)


def markers(report):
    """The checker's markers as (type, layer, box) lines."""
    lines = Path(report).read_text().splitlines()
    found = []
    for number, line in enumerate(lines):
        if line.startswith("violation type:"):
            found.append((line.split(":", 1)[1].strip(), lines[number + 2].strip()))
    return sorted(found)


def check(odb, folder, name):
    """Run the router's checker and the grid check in a fresh session; returns (markers, log)."""
    script = Path(folder) / f"{name}.tcl"
    report = Path(folder) / f"{name}.rpt"
    script.write_text(CHECK.format(odb=odb, report=report))
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", str(script)],
                               capture_output=True, text=True, timeout=600)
    log = completed.stdout + completed.stderr
    assert completed.returncode == 0 and "MARKERS" in log, log[-2000:]
    assert report.is_file(), log[-2000:]
    return markers(report), log


def greedy(shot, found, limit=None):
    """A set of candidates without rips that fit together, longest first."""
    claims = candidates.Claims(shot)
    chosen = []
    for candidate in sorted((each for each in found if not each.rips), key=lambda each: -each.ties):
        if claims.fits(candidate):
            claims.take(candidate)
            chosen.append(candidate)
            if limit and len(chosen) >= limit:
                break
    return chosen


def write_changes(shot, odb, chosen, path):
    via_defs, records = changes.candidate_records(chosen)
    lefs = changes.find_lefs([shot.info["tech"], *shot.info["libs"]], changes.default_lef_folders(odb))
    return changes.write(path, changes.header(shot.dbu, odb, lefs, None, 35.0), via_defs, records)


def test_candidates_on_every_layer_tie_twice(found):
    shot, found = found
    assert len(found) > 1000
    layers = {candidate.straps[0].layer for candidate in found}
    assert layers == {"M3", "M4", "M5", "M6", "M7"}
    for candidate in found:
        assert candidate.ties >= 2, candidate.id
        assert len(candidate.tie_points) >= 2, candidate.id
        assert all(via.net == candidate.net for via in candidate.vias)
        layer = shot.layer(candidate.straps[0].layer)
        box = candidate.straps[0].box
        assert min(box[2] - box[0], box[3] - box[1]) in layer.strap_widths(), candidate.id


def test_candidate_metal_and_cuts_are_legal(found):
    shot, found = found
    occupancy = Occupancy(shot)
    builder = ViaBuilder(shot)
    plain = [candidate for candidate in found if not candidate.rips]
    for level in range(2, 8):
        boxes, owners = [], []
        for candidate in plain:
            for row in np.asarray(candidate.shapes).reshape(-1, 5):
                if row[0] == level:
                    boxes.append(row[1:])
                    owners.append(candidate.id)
        if not boxes:
            continue
        for net in shot.supplies():
            mine = [index for index, owner in enumerate(owners) if owner.startswith(net + ":")]
            verdict = occupancy.check(level, [boxes[index] for index in mine], shot.net_id[net])
            bad = [owners[mine[index]] for index in np.flatnonzero(~verdict.ok)]
            assert not bad, f"M{level}: {len(bad)} illegal shapes, first in {bad[0]}"
    for level in range(2, 7):
        cuts = [row[1:] for candidate in plain for row in np.asarray(candidate.cuts).reshape(-1, 5) if row[0] == level]
        if cuts:
            assert occupancy.check_cuts(level, cuts, builder.clearance(shot.cut(level))).all(), f"V{level}"


def test_an_illegal_strap_is_refused(found):
    shot, found = found
    occupancy = Occupancy(shot)
    wires = shot.shapes[(shot.shapes[:, 1] == 4) & (shot.shapes[:, 6] == SIGNAL_WIRE)]
    assert len(wires)
    x0, y0, x1, y1 = wires[0, 2:6].tolist()
    # an M4 strap over a signal wire, then one track away on the wire's side at a wide width
    assert not occupancy.check(4, [(x0 - 500, y0, x1 + 500, y1)], shot.net_id["VDD"]).ok[0]
    assert not occupancy.check(4, [(x0 - 500, y1 + 24, x1 + 500, y1 + 144)], shot.net_id["VDD"]).ok[0]


def test_added_metal_adds_no_checker_marker(gcd, found, scratch):
    shot, found = found
    chosen = greedy(shot, found)
    assert len(chosen) > 100
    good = write_changes(shot, gcd["odb"], chosen, scratch / "changes.jsonl")
    completed = openroad_python(APPLY, gcd["odb"], good, scratch / "out")
    assert completed.returncode == 0, completed.stderr
    before, _ = check(gcd["odb"], scratch, "input")
    after, log = check(scratch / "out" / "augmented.odb", scratch, "output")
    assert after == before, f"new markers: {sorted(set(after) - set(before))[:5]}"
    assert "GRID VDD PASSED" in log and "GRID VSS PASSED" in log, log[-2000:]

    # a replay gives the same shapes
    completed = openroad_python(APPLY, gcd["odb"], good, scratch / "replay")
    assert completed.returncode == 0, completed.stderr
    for name in ("out", "replay"):
        completed = openroad_python(DUMP, scratch / name / "augmented.odb", scratch / f"{name}.txt", "--routed")
        assert completed.returncode == 0, completed.stderr
    assert (scratch / "out.txt").read_text() == (scratch / "replay.txt").read_text()

    # the same check sees a strap laid over a signal wire
    wires = shot.shapes[(shot.shapes[:, 1] == 4) & (shot.shapes[:, 6] == SIGNAL_WIRE)]
    x0, y0, x1, y1 = wires[len(wires) // 2, 2:6].tolist()
    bad = chosen[0]
    bad.straps = [type(bad.straps[0])("VDD", "M4", (x0, y0, x1, y1))]
    bad.vias = []
    bad.net = "VDD"
    write_changes(shot, gcd["odb"], [bad], scratch / "bad.jsonl")
    completed = openroad_python(APPLY, gcd["odb"], scratch / "bad.jsonl", scratch / "bad")
    assert completed.returncode == 0, completed.stderr
    planted, _ = check(scratch / "bad" / "augmented.odb", scratch, "planted")
    assert planted != before, "the checker did not see a strap over a signal wire"
