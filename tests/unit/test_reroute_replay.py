import json
import re
import shutil
from pathlib import Path

import pytest

from conftest import BUILD, ROOT, gcd_run, openroad_python, pdnaugment, sha256, write_run
from pdnaugment import candidates, changes
from pdnaugment.snapshot import Snapshot

APPLY = ROOT / "pdnaugment" / "odb" / "apply.py"
DUMP = ROOT / "pdnaugment" / "odb" / "dump.py"

# A block via that only the reroute uses, as the router's own via arrays come to the change list.
BLOCK_VIA = {"type": "via_def", "name": "reroute_test_V3_1x2", "cut": "V3", "bottom": "M3", "top": "M4",
             "cut_size": [18, 18], "cut_spacing": [34, 34], "rows": 1, "columns": 2, "enclosure_bottom": [5, 0],
             "enclosure_top": [11, 0]}

# The reference database: a wiring written with odb's own encoder, one call per step, and the via made from its
# parameters. Its DEF is what the replayed net must read as, and its decoded steps are the reroute record.
REFERENCE = """
import json
import sys

import odb
from pdnaugment.odb.apply import decode_wiring

source, calls_path, via_path, out, decoded = sys.argv[1:6]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()

record = json.loads(open(via_path).read())
via = odb.dbVia_create(block, record["name"])
params = odb.dbViaParams()
params.setBottomLayer(tech.findLayer(record["bottom"]))
params.setCutLayer(tech.findLayer(record["cut"]))
params.setTopLayer(tech.findLayer(record["top"]))
params.setXCutSize(record["cut_size"][0])
params.setYCutSize(record["cut_size"][1])
params.setXCutSpacing(record["cut_spacing"][0])
params.setYCutSpacing(record["cut_spacing"][1])
params.setXBottomEnclosure(record["enclosure_bottom"][0])
params.setYBottomEnclosure(record["enclosure_bottom"][1])
params.setXTopEnclosure(record["enclosure_top"][0])
params.setYTopEnclosure(record["enclosure_top"][1])
params.setNumCutRows(record["rows"])
params.setNumCutCols(record["columns"])
via.setViaParams(params)


def encode(net, calls):
    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    ids, layers, layer = {}, {}, None
    for index, call in enumerate(calls):
        following = calls[index + 1] if index + 1 < len(calls) else [None]
        rule = block.findNonDefaultRule(following[1]) if following[0] == "rule" else None
        if call[0] == "path":
            layer = tech.findLayer(call[1])
            if rule:
                encoder.newPath(layer, call[2], rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, call[2])
        elif call[0] == "junction":
            layer = layers[call[1]]
            encoder.newPath(ids[call[1]], call[2])
        elif call[0] == "short":
            layer = tech.findLayer(call[2])
            encoder.newPathShort(ids[call[1]], layer, call[3])
        elif call[0] == "vwire":
            layer = tech.findLayer(call[2])
            encoder.newPathVirtualWire(ids[call[1]], layer, call[3])
        elif call[0] == "point":
            ids[index] = encoder.addPoint(call[1], call[2])
        elif call[0] == "point_ext":
            ids[index] = encoder.addPoint(call[1], call[2], call[3])
        elif call[0] == "via":
            made = block.findVia(call[1])
            ids[index] = encoder.addVia(made)
            layer = made.getTopLayer() if made.getBottomLayer() == layer else made.getBottomLayer()
        elif call[0] == "tech_via":
            made = tech.findVia(call[1])
            ids[index] = encoder.addTechVia(made)
            layer = made.getTopLayer() if made.getBottomLayer() == layer else made.getBottomLayer()
        elif call[0] == "rect":
            encoder.addRect(*call[1:5])
        if index in ids:
            layers[index] = layer
    encoder.end()


steps = {}
for name, calls in json.loads(open(calls_path).read()).items():
    net = block.findNet(name)
    encode(net, calls)
    steps[name] = decode_wiring(net.getWire())
odb.write_def(block, out)
open(decoded, "w").write(json.dumps(steps))
"""


def run_script(script, *arguments):
    completed = openroad_python(script, *arguments)
    assert completed.returncode == 0, f"{Path(script).name} failed:\n{completed.stdout[-3000:]}\n{completed.stderr[-3000:]}"
    return completed


def def_nets(path):
    """{net name: its NETS entry} of a DEF file."""
    text = Path(path).read_text()
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    assert nets, f"{path} has no NETS section"
    entries = re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]
    return {entry.split()[0]: " ".join(entry.split()) for entry in entries}


def def_via(path, name):
    text = Path(path).read_text()
    found = re.search(rf"^\s*- {re.escape(name)}\b(.*?);\s*$", text, re.M | re.S)
    assert found, f"{path} has no via {name}"
    return " ".join(found.group(1).split())


def router_calls(x, y):
    """Encoder calls, in the change list's notation, for wiring of the kinds that the router writes: paths, points
    with and without an extension, a technology via, a block via of the change list, a patch, and a path under a
    non-default rule."""
    return [
        ["path", "M2", "ROUTED"],
        ["point", x, y],
        ["point", x + 288, y],
        ["tech_via", "VIA23"],
        ["point", x + 288, y + 540],
        ["via", BLOCK_VIA["name"]],
        ["point", x + 672, y + 540],
        ["path", "M2", "ROUTED"],
        ["point", x, y],
        ["rect", -23, -9, 0, 9],
        ["path", "M4", "ROUTED"],
        ["rule", "CTS_NDR_0"],
        ["point_ext", x - 96, y + 1080, 12],
        ["point", x + 480, y + 1080],
    ]


def branched_calls(x, y):
    """Encoder calls for wiring that branches: a junction from an earlier point, and a shorted and a virtual path
    from earlier steps. The decoder gives a junction's own point as the first point of its branch, so the record
    holds one step more than there are calls."""
    return [
        ["path", "M2", "ROUTED"],
        ["point", x, y],
        ["point", x + 288, y],
        ["tech_via", "VIA23"],
        ["point", x + 288, y + 540],
        ["junction", 1, "ROUTED"],
        ["point", x - 216, y],
        ["short", 4, "M3", "ROUTED"],
        ["point", x + 288, y + 810],
        ["vwire", 6, "M2", "ROUTED"],
        ["point", x - 432, y],
    ]


@pytest.fixture(scope="module")
def replayed(gcd, gcd_snapshot):
    folder = BUILD / "unit" / "test_reroute_replay"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    runfile = write_run(folder, gcd_run(gcd, folder))
    odb = folder / "inputs" / "6_final.odb"

    # two candidates whose stacks rip one signal net each
    shot = Snapshot.load(gcd_snapshot)
    chosen, nets = [], []
    for candidate in sorted(candidates.generate(shot), key=lambda each: each.id):
        if len(candidate.rips) == 1 and candidate.rips[0] not in nets:
            chosen.append(candidate)
            nets.append(candidate.rips[0])
        if len(chosen) == 2:
            break
    assert len(chosen) == 2, "gcd has no two candidates that rip one net each"
    calls = {}
    for net, make in zip(nets, (router_calls, branched_calls)):
        wires = shot.shapes[(shot.shapes[:, 0] == shot.net_id[net]) & (shot.shapes[:, 6] == 0)]
        assert len(wires), f"{net} has no routed wiring in the snapshot"
        calls[net] = make(int(wires[0, 2]), int(wires[0, 3]))

    # reference database and the records
    (folder / "calls.json").write_text(json.dumps(calls))
    (folder / "via.json").write_text(json.dumps(BLOCK_VIA))
    (folder / "reference.py").write_text(REFERENCE)
    run_script(folder / "reference.py", odb, folder / "calls.json", folder / "via.json", folder / "reference.def",
               folder / "steps.json")
    steps = json.loads((folder / "steps.json").read_text())
    reroutes = [{"type": "reroute", "net": net, "candidate": candidate.id, "wiring": steps[net]}
                for net, candidate in zip(nets, chosen)]
    via_defs, records = changes.candidate_records(chosen, reroutes=reroutes, reroute_vias=[BLOCK_VIA])
    lefs = changes.find_lefs([shot.info["tech"], *shot.info["libs"]], changes.default_lef_folders(odb))
    path = changes.write(folder / "changes.jsonl", changes.header(shot.dbu, odb, lefs, runfile, 33.9), via_defs,
                         records)

    # applied and replayed databases
    run_script(APPLY, odb, path, folder / "applied", "--run", runfile)
    input_hash = sha256(odb)
    result = pdnaugment("replay", runfile, "--changes", path, "--out", folder / "replayed", timeout=300)
    assert result.code == 0, result
    assert sha256(odb) == input_hash, "replay wrote its input"
    run_script(Path(__file__).resolve().parent / "write_def.py", odb, folder / "input.def")
    return {"folder": folder, "odb": odb, "changes": path, "nets": dict(zip(("router", "branched"), nets)),
            "chosen": chosen, "steps": steps, "records": records}


def dump(folder, odb, name):
    run_script(DUMP, odb, folder / name, "--routed")
    return (folder / name).read_text().splitlines()


def wire_line(net, steps):
    return f"{net} WIRE " + " ".join(" ".join(map(str, step)) + ";" for step in steps)


def test_reroute_records_follow_their_candidates_shapes(replayed):
    # Mutations caught: candidate_records leaving out the reroute records, or the router's via definitions.
    read = changes.read(replayed["changes"])
    for candidate, net in zip(replayed["chosen"], replayed["nets"].values()):
        own = [record for record in read.records if record["candidate"] == candidate.id]
        assert [record["type"] for record in own] == ["strap"] * len(candidate.straps) + ["via"] * len(
            candidate.vias) + ["reroute"]
        assert own[-1]["net"] == net and own[-1]["wiring"] == replayed["steps"][net]
    assert BLOCK_VIA["name"] in [record["name"] for record in read.via_defs]


@pytest.mark.parametrize("kind", ["router", "branched"])
def test_replayed_net_reads_as_its_wiring_written_by_odb(replayed, kind):
    # Mutations caught: a replay that skips reroute records, one that drops patches, one that ignores a path's
    # non-default rule, and (branched) one that encodes a junction's own point once more, which adds a segment of
    # no length to the net.
    folder, net = replayed["folder"], replayed["nets"][kind]
    reference = def_nets(folder / "reference.def")
    replay = def_nets(folder / "replayed" / "augmented.def")
    assert replay[net] == reference[net]
    if kind == "router":
        assert def_via(folder / "replayed" / "augmented.def", BLOCK_VIA["name"]) == def_via(
            folder / "reference.def", BLOCK_VIA["name"])


@pytest.mark.parametrize("kind", ["router", "branched"])
def test_replayed_net_decodes_to_its_record(replayed, kind):
    # Mutations caught: the same as the test above.
    folder, net = replayed["folder"], replayed["nets"][kind]
    lines = dump(folder, folder / "replayed" / "augmented.odb", f"replayed_{kind}.dump")
    assert [line for line in lines if line.startswith(f"{net} WIRE ")] == [wire_line(net, replayed["steps"][net])]


def test_untouched_nets_keep_their_wiring(replayed):
    # Mutation caught: a replay that skips reroute records.
    folder = replayed["folder"]
    before = def_nets(folder / "input.def")
    after = def_nets(folder / "replayed" / "augmented.def")
    assert set(after) == set(before)
    assert sorted(name for name in before if before[name] != after[name]) == sorted(replayed["nets"].values())


def test_replay_equals_apply_shape_by_shape_and_wire_by_wire(replayed):
    # Mutation caught: a replay that skips reroute records.
    folder = replayed["folder"]
    applied = dump(folder, folder / "applied" / "augmented.odb", "applied.dump")
    replay = dump(folder, folder / "replayed" / "augmented.odb", "replayed_again.dump")
    assert replay == applied
    original = dump(folder, replayed["odb"], "input.dump")
    added = sorted(set(replay) - set(original))
    straps = [record for record in replayed["records"] if record["type"] == "strap"]
    for record in straps:
        assert f"{record['net']} ROUTED STRIPE {record['layer']} " + " ".join(map(str, record["box"])) in added
    vias = [record for record in replayed["records"] if record["type"] == "via"]
    assert len([line for line in added if " VIA " in line]) == len(vias)
    rewired = sorted(line.split(" WIRE ")[0] for line in added if " WIRE " in line)
    assert rewired == sorted(replayed["nets"].values())
