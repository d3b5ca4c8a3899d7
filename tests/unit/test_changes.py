import json
import re
import shutil
from pathlib import Path

import numpy as np
import pytest

from conftest import BUILD, ROOT, gcd_run, openroad_python, pdnaugment, sha256, tree_state, write_run
from pdnaugment import changes
from pdnaugment.model import Candidate, Strap, Via
from pdnaugment.occupancy import Occupancy
from pdnaugment.snapshot import Snapshot
from pdnaugment.vias import ViaBuilder

HERE = Path(__file__).resolve().parent
APPLY = ROOT / "pdnaugment" / "odb" / "apply.py"
DUMP = ROOT / "pdnaugment" / "odb" / "dump.py"


def m4_candidate(shot, builder, occupancy, net, number):
    """An M4 strap on a free track between the net's two stock M5 straps, tied to each by a V4 array."""
    net_id = shot.net_id[net]
    shapes = shot.shapes
    m5 = shapes[(shapes[:, 0] == net_id) & (shapes[:, 1] == 5) & (shapes[:, 6] == 1), 2:6]
    m5 = m5[np.argsort(m5[:, 0])]
    assert len(m5) >= 2, f"gcd has no two M5 straps of {net}"
    left, right = m5[0], m5[-1]
    tracks, low, high = occupancy.free_runs(4, 24, net_id)
    centres = shot.layer(4).tracks
    fitting = [int(centres[track]) for track, lo, hi in zip(tracks, low, high) if lo <= left[0] and hi >= right[2]]
    assert fitting, f"no free M4 track spans the {net} M5 straps"
    y = fitting[len(fitting) // 2 + number]
    via = builder.tie(4, int(left[2] - left[0]), 24, True, 24, int(left[2] - left[0]))
    assert via is not None
    box = (int(left[0]), y - 12, int(right[2]), y + 12)
    ties = [Via(net, via.name, ((int(left[0]) + int(left[2])) // 2, y), "M4", "M5", via.cuts),
            Via(net, via.name, ((int(right[0]) + int(right[2])) // 2, y), "M4", "M5", via.cuts)]
    return Candidate(f"test_{net}_{number}", net, [Strap(net, "M4", box)], ties,
                     via_defs=[] if via.tech_via else [via.record()]), via


@pytest.fixture(scope="module")
def prepared(gcd, gcd_snapshot):
    folder = BUILD / "unit" / "test_changes"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    data = gcd_run(gcd, folder)
    runfile = write_run(folder, data)
    odb = folder / "inputs" / "6_final.odb"

    shot = Snapshot.load(gcd_snapshot)
    builder, occupancy = ViaBuilder(shot), Occupancy(shot)
    built = [m4_candidate(shot, builder, occupancy, net, number) for number, net in enumerate(("VDD", "VSS"))]
    candidates = [candidate for candidate, _ in built]
    via_defs, records = changes.candidate_records(candidates)
    names = [shot.info["tech"], *shot.info["libs"]]
    lefs = changes.find_lefs(names, changes.default_lef_folders(odb))
    head = changes.header(shot.dbu, odb, lefs, runfile, 33.9)
    path = changes.write(folder / "changes.jsonl", head, via_defs, records)
    return {"folder": folder, "runfile": runfile, "odb": odb, "changes": path, "head": head, "via_defs": via_defs,
            "records": records, "vias": {via.name: via for _, via in built}, "lefs": lefs}


def run_script(script, *arguments):
    completed = openroad_python(script, *arguments)
    assert completed.returncode == 0, f"{script.name} failed:\n{completed.stdout[-3000:]}\n{completed.stderr[-3000:]}"
    return completed


def dump_lines(odb, out):
    run_script(DUMP, odb, out)
    return Path(out).read_text().splitlines()


def def_sections(odb, out):
    """The NETS section and the non-supply SPECIALNETS entries of the database's DEF."""
    run_script(HERE / "write_def.py", odb, out)
    text = Path(out).read_text()
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    assert nets, f"{out} has no NETS section"
    special = re.search(r"^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS$", text, re.M | re.S)
    entries = re.split(r"^\s*- ", special.group(1), flags=re.M)[1:] if special else []
    others = sorted(entry for entry in entries if entry.split()[0] not in ("VDD", "VSS"))
    return nets.group(1), others


def expected_lines(prepared):
    """The dump lines that each strap and via record must add, worked out from the records themselves."""
    lines = []
    for record in prepared["records"]:
        if record["type"] == "strap":
            lines.append(f"{record['net']} ROUTED STRIPE {record['layer']} " + " ".join(map(str, record["box"])))
            continue
        via = prepared["vias"][record["via"]]
        x, y = record["at"]
        columns, rows = via.columns, via.rows
        width = columns * via.cut_size[0] + (columns - 1) * via.cut_spacing[0]
        height = rows * via.cut_size[1] + (rows - 1) * via.cut_spacing[1]
        x0, y0 = x - width // 2, y - height // 2
        boxes = []
        for layer, (ex, ey) in ((via.bottom, via.enclosure_bottom), (via.top, via.enclosure_top)):
            boxes.append(f"{layer}:{x0 - ex},{y0 - ey},{x0 + width + ex},{y0 + height + ey}")
        for row in range(rows):
            for column in range(columns):
                left = x0 + column * (via.cut_size[0] + via.cut_spacing[0])
                bottom = y0 + row * (via.cut_size[1] + via.cut_spacing[1])
                boxes.append(f"{via.cut}:{left},{bottom},{left + via.cut_size[0]},{bottom + via.cut_size[1]}")
        lines.append((record["net"], x, y, " ".join(sorted(boxes))))
    return lines


def check_added(before, after, prepared):
    assert set(before) <= set(after), "shapes of the input are gone"
    added = sorted(set(after) - set(before))
    assert len(after) - len(before) == len(prepared["records"]), "the output does not add one shape per record"
    wanted = expected_lines(prepared)
    straps = sorted(line for line in wanted if isinstance(line, str))
    assert sorted(line for line in added if " VIA " not in line) == straps
    vias = []
    for line in added:
        found = re.match(r"^(\S+) ROUTED \S+ VIA (-?\d+) (-?\d+) (.*)$", line)
        if found:
            vias.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
    assert sorted(vias) == sorted(line for line in wanted if not isinstance(line, str))


def test_round_trip_in_memory(prepared):
    read = changes.read(prepared["changes"])
    assert read.header == prepared["head"]
    assert read.via_defs == prepared["via_defs"]
    assert read.records == prepared["records"]
    # the header holds the spec's fields, with the input's and the LEFs' hashes
    assert read.header["format"] == 1 and read.header["dbu"] == 1000
    assert read.header["input_sha256"] == sha256(prepared["odb"])
    assert read.header["lef_sha256"] == {name: sha256(path) for name, path in prepared["lefs"].items()}
    assert read.header["run_sha256"] == sha256(prepared["runfile"])
    # a candidate's records stand together
    order = [record["candidate"] for record in read.records]
    assert order == sorted(order, key=order.index)
    # the header first, then the via definitions, then the shapes
    kinds = [json.loads(line)["type"] for line in prepared["changes"].read_text().splitlines()]
    assert kinds[0] == "header" and "header" not in kinds[1:]
    first_shape = min(kinds.index(kind) for kind in ("strap", "via") if kind in kinds)
    assert "via_def" not in kinds[first_shape:]


@pytest.fixture(scope="module")
def applied(prepared):
    folder = prepared["folder"]
    out = folder / "applied"
    run_script(APPLY, prepared["odb"], prepared["changes"], out, "--run", prepared["runfile"])
    return out / "augmented.odb"


def test_apply_adds_exactly_the_records(prepared, applied):
    folder = prepared["folder"]
    before = dump_lines(prepared["odb"], folder / "input.dump")
    after = dump_lines(applied, folder / "applied.dump")
    check_added(before, after, prepared)


def test_apply_leaves_untouched_nets_as_they_were(prepared, applied):
    folder = prepared["folder"]
    before_nets, before_special = def_sections(prepared["odb"], folder / "input.def")
    after_nets, after_special = def_sections(applied, folder / "applied.def")
    assert after_nets == before_nets, "the routed wiring of signal nets differs from the input's"
    assert after_special == before_special


def test_replay_gives_the_same_shapes_and_leaves_untouched_nets(prepared, applied):
    folder = prepared["folder"]
    out = folder / "replayed"
    input_hash = sha256(prepared["odb"])
    result = pdnaugment("replay", prepared["runfile"], "--changes", prepared["changes"], "--out", out, timeout=300)
    assert result.code == 0, result
    assert sha256(prepared["odb"]) == input_hash, "replay wrote its input"
    replayed = out / "augmented.odb"
    assert replayed.is_file(), f"replay wrote no {replayed}"
    assert dump_lines(replayed, folder / "replayed.dump") == dump_lines(applied, folder / "applied_again.dump")
    before_nets, before_special = def_sections(prepared["odb"], folder / "input_again.def")
    after_nets, after_special = def_sections(replayed, folder / "replayed.def")
    assert after_nets == before_nets, "replay changed the routed wiring of untouched nets"
    assert after_special == before_special


def test_apply_refuses_another_input_before_writing(prepared):
    folder = prepared["folder"]
    lines = prepared["changes"].read_text().splitlines()
    head = json.loads(lines[0])
    head["input_sha256"] = "0" * 64
    wrong = folder / "wrong_input.jsonl"
    wrong.write_text("\n".join([json.dumps(head), *lines[1:]]) + "\n")
    out = folder / "refused"
    completed = openroad_python(APPLY, prepared["odb"], wrong, out, "--run", prepared["runfile"])
    assert completed.returncode == 2, completed.stdout + completed.stderr
    assert "pdnaugment: error:" in completed.stderr
    assert not out.exists(), "apply wrote its output folder before refusing"


def test_replay_refuses_a_record_that_does_not_fit(prepared):
    folder = prepared["folder"]
    lines = prepared["changes"].read_text().splitlines()
    records = [json.loads(line) for line in lines]
    strap = next(record for record in records if record["type"] == "strap")
    strap["net"] = "phantom_supply"
    bad = folder / "bad_record.jsonl"
    bad.write_text("".join(json.dumps(record) + "\n" for record in records))
    out = folder / "refused_replay"
    output = tree_state(folder / "out")
    result = pdnaugment("replay", prepared["runfile"], "--changes", bad, "--out", out, timeout=120)
    assert result.code == 2, result
    errors = [line for line in result.err.splitlines() if line.strip()]
    assert len(errors) == 1 and errors[0].startswith("pdnaugment: error:") and "phantom_supply" in errors[0], result
    assert not out.exists() and tree_state(folder / "out") == output
