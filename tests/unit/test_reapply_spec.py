import collections
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from conftest import BUILD, ROOT, gcd_run, openroad_python, pdnaugment, sha256, tree_state, write_run

HERE = Path(__file__).resolve().parent
PLANT = HERE / "plant_drop.py"
NET_WIRING = HERE / "net_wiring.py"
SAME_SHAPES = ROOT / "tests" / "e2e" / "same_shapes.py"
FOLDER = BUILD / "unit" / "test_reapply_spec"

# drop reasons in the order in which a record that fails several checks takes the first
REASONS = ("net_gone", "off_track", "candidate_dropped", "keep_out", "reserved_landing", "protected", "guarded_net",
           "net_changed", "track_taken", "landing_blocked", "wiring_blocked", "landing_gone", "stack_broken",
           "too_few_ties", "coupling")
REMOVALS = ("timing", "reroute", "widened")
KINDS = ("strap", "via", "reroute")
FIGURE_KEYS = {"changes", "records", "passes", "checked", "dropped", "removed", "kept", "by_kind", "added"}
REPORT_LINE = re.compile(r"^(\d+) (strap|via|reroute) (\S+) (\S+) (\S+) (kept|dropped|removed)(?: (\S+)(?: (.+))?)?$")

# At the kit's own 310 ps every strap on gcd slows a failing path, and the first run keeps none. At 3 ns the paths
# have slack and the first run keeps some. The tight case reapplies that list under the kit's own clock.
KIT_PERIOD = 310
RELAXED_PERIOD = 3000

# A full run on gcd takes one to two minutes on two processors.
RUN_TIMEOUT = 900

# clearances of a plant from the metal of every record that it is not aimed at
AWAY = 300
# the planted wire's end short of the stack's pad, under the 18-unit spacing of M3
SHORT_GAP = 10
MACRO_HALO = 20

# The block that the revised start places for a keep-out. Every start reads its library, so that the LEF files that
# the list was made with stay those of the revised start.
BLOCK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO planted_block_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.1 BY 0.1 ;
END planted_block_macro
END LIBRARY
"""
BLOCK_SIZE = 100
BLOCK_LIBERTY = """library (planted_block) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  cell (planted_block_macro) {
    area : 0.01;
    dont_use : true;
  }
}
"""


# change lists

def read_list(path):
    """[(line number, record)] of a change list."""
    return [(number, json.loads(line)) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
            if line.strip()]


def write_list(path, records):
    Path(path).write_text("".join(json.dumps(record) + "\n" for record in records))
    return Path(path)


def shapes_of(numbered):
    return [(number, record) for number, record in numbered if record["type"] in KINDS]


def without_id(record):
    return {key: value for key, value in record.items() if key != "id"}


def kind_counts(records):
    counts = collections.Counter(record["type"] for record in records)
    return {kind: counts.get(kind, 0) for kind in KINDS}


# the tool

def set_period(folder, period):
    sdc = Path(folder) / "inputs" / "gcd.sdc"
    text = sdc.read_text()
    assert f"set clk_period {KIT_PERIOD}" in text, f"{sdc} no longer sets the kit's clock period"
    sdc.write_text(text.replace(f"set clk_period {KIT_PERIOD}", f"set clk_period {period}"))


def fresh(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def block_start(gcd, folder, period):
    """A run file's dict for gcd in folder, whose database also reads the planted block's library."""
    data = gcd_run(gcd, folder)
    set_period(folder, period)
    inputs = Path(folder) / "inputs"
    (inputs / "planted_block.lef").write_text(BLOCK_LEF)
    (inputs / "planted_block.lib").write_text(BLOCK_LIBERTY)
    for corner in ("typical", "slow", "fast"):
        data["design"][f"liberty_{corner}"].append("inputs/planted_block.lib")
    plant(inputs / "6_final.odb", inputs / "with_block.odb", f"library,{inputs / 'planted_block.lef'}")
    (inputs / "with_block.odb").replace(inputs / "6_final.odb")
    return data


def plant(source, target, *plants):
    completed = openroad_python(PLANT, source, target, *plants)
    assert completed.returncode == 0 and Path(target).is_file(), completed.stdout[-2000:] + completed.stderr[-2000:]
    return completed.stdout


def reapply(runfile, given, timeout=RUN_TIMEOUT):
    return pdnaugment("reapply", runfile, "--changes", given, timeout=timeout)


def report(path, given):
    """The record lines of reapply.rpt, checked against the given list: [(fields, record)] in the list's order."""
    assert path.is_file(), f"reapply wrote no {path.name}"
    lines = path.read_text().splitlines()
    assert any(line.startswith("#") for line in lines), f"{path} has no line that begins with #"
    rows = []
    for line in lines:
        if line.startswith("#"):
            continue
        found = REPORT_LINE.match(line)
        assert found, f"{path.name}: the line {line!r} is not LINE KIND ID NET CANDIDATE STATUS [REASON [DETAIL]]"
        rows.append(dict(zip(("line", "kind", "id", "net", "candidate", "status", "reason", "detail"), found.groups())))
    records = shapes_of(given)
    assert [int(row["line"]) for row in rows] == [number for number, _ in records], \
        "the record lines are not one for each record of the given list, in its order, by line number"
    for row, (number, record) in zip(rows, records):
        wanted = (record["type"], "-" if record["type"] == "reroute" else str(record["id"]), record["net"],
                  record["candidate"])
        assert (row["kind"], row["id"], row["net"], row["candidate"]) == wanted, f"line {number}: {row} is not {record}"
        if row["status"] == "kept":
            assert row["reason"] is None, f"line {number} is kept with a reason: {row}"
        elif row["status"] == "dropped":
            assert row["reason"] in REASONS, f"line {number} is dropped for {row['reason']}, not a reason of the table"
        else:
            assert row["reason"] in REMOVALS, f"line {number} is removed for {row['reason']}, not timing, reroute or widened"
    return [(row, record) for row, (_, record) in zip(rows, records)]


def statuses(rows, candidate):
    """{(kind, id or net): (status, reason)} of one candidate's records."""
    return {(record["type"], record.get("id", record["net"])): (row["status"], row["reason"])
            for row, record in rows if record["candidate"] == candidate}


def same_shapes(first, second, change_list=None):
    command = [sys.executable, str(SAME_SHAPES), str(first), str(second)]
    if change_list:
        command += ["--changes", str(change_list)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


# geometry of the records

def via_metal(record, definitions, technology):
    """[(layer, box)] of a via record's metal, from the list's via definitions or the snapshot's."""
    x, y = record["at"]
    if record["via"] in definitions:
        definition = definitions[record["via"]]
        width = definition["columns"] * definition["cut_size"][0] + (definition["columns"] - 1) * definition["cut_spacing"][0]
        height = definition["rows"] * definition["cut_size"][1] + (definition["rows"] - 1) * definition["cut_spacing"][1]
        boxes = []
        for layer, (ex, ey) in ((definition["bottom"], definition["enclosure_bottom"]),
                                (definition["top"], definition["enclosure_top"])):
            boxes.append((layer, (x - width // 2 - ex, y - height // 2 - ey, x + width - width // 2 + ex,
                                  y + height - height // 2 + ey)))
        return boxes
    definition = technology.get(record["via"])
    assert definition, f"via {record['id']} names {record['via']}, which neither the list nor the snapshot defines"
    return [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
            for layer, box in (definition["bottom"], definition["top"])]


class Candidate:
    def __init__(self, name):
        self.name = name
        self.straps, self.vias, self.reroutes = [], [], []
        self.points = collections.OrderedDict()
        self.metal = []

    def far_layer(self, via_boxes):
        """The layer of a direct tie's far end: the one of its two that is not the strap's."""
        layers = [layer for layer, _ in via_boxes if layer != self.straps[0]["layer"]]
        return layers[0] if len(layers) == 1 else None


def candidates_of(given, info):
    definitions = {record["name"]: record for _, record in given if record["type"] == "via_def"}
    technology = {via["name"]: via for via in info["vias"]}
    found = collections.OrderedDict()
    for _, record in shapes_of(given):
        candidate = found.setdefault(record["candidate"], Candidate(record["candidate"]))
        if record["type"] == "strap":
            candidate.straps.append(record)
            candidate.metal.append((record["layer"], tuple(record["box"]), record))
        elif record["type"] == "via":
            boxes = via_metal(record, definitions, technology)
            candidate.vias.append((record, boxes))
            candidate.points.setdefault(tuple(record["at"]), []).append((record, boxes))
            candidate.metal += [(layer, box, record) for layer, box in boxes]
        else:
            candidate.reroutes.append(record)
    return found


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def meets(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def clear(region, layer, candidates, own=None, margin=AWAY):
    """True when no record of another candidate than own has metal within margin of the region, on the layer or,
    when it is None, on any layer."""
    return not any(meets(grow(region, margin), box) for candidate in candidates.values() if candidate.name != own
                   for name, box, _ in candidate.metal if layer is None or name == layer)


class Start:
    """The routed gcd's snapshot, as the specification gives its format."""

    def __init__(self, folder):
        self.info = json.loads((Path(folder) / "snapshot.json").read_text())
        self.shapes = np.load(Path(folder) / "snapshot.npz")["shapes"]
        self.net_id = {net["name"]: net["id"] for net in self.info["nets"]}
        self.layers = {layer["name"]: layer for layer in self.info["layers"]}

    def on(self, layer, box, net=None, kinds=None):
        """Shapes on a layer that meet the box, of one net and of some kinds when given."""
        level = self.layers[layer]["level"]
        rows = self.shapes[self.shapes[:, 1] == level]
        if net is not None:
            rows = rows[rows[:, 0] == self.net_id[net]]
        if kinds is not None:
            rows = rows[np.isin(rows[:, 6], kinds)]
        hits = (rows[:, 2] < box[2]) & (box[0] < rows[:, 4]) & (rows[:, 3] < box[3]) & (box[1] < rows[:, 5])
        return rows[hits]


# the plants

def two_tie_candidates(candidates):
    """Candidates of one strap tied at two points to M2, each by one via."""
    found = []
    for candidate in candidates.values():
        if len(candidate.straps) != 1 or len(candidate.points) != 2:
            continue
        if all(len(vias) == 1 and candidate.far_layer(vias[0][1]) == "M2" for vias in candidate.points.values()):
            found.append(candidate)
    return found


def middle(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def track_plant(candidate, start):
    """A wire of a new net on the middle third of the strap's centreline."""
    strap = candidate.straps[0]
    x0, y0, x1, y1 = strap["box"]
    layer = start.layers[strap["layer"]]
    half = layer["width"] // 2
    if layer["direction"] == "V":
        x = (x0 + x1) // 2
        ends = (x, y0 + (y1 - y0) // 3, x, y1 - (y1 - y0) // 3)
    else:
        y = (y0 + y1) // 2
        ends = (x0 + (x1 - x0) // 3, y, x1 - (x1 - x0) // 3, y)
    region = (min(ends[0], ends[2]) - half, min(ends[1], ends[3]) - half, max(ends[0], ends[2]) + half,
              max(ends[1], ends[3]) + half)
    if start.on(strap["layer"], grow(region, layer["min_spacing"])).size:
        return None
    return "wire,planted_track,{},{},{},{},{}".format(strap["layer"], *ends), region, strap["layer"]


def gap_plant(candidate, start):
    """A gap in the M2 rail under the first tie, through the rail's wire and its via arrays."""
    (tie, boxes), = next(iter(candidate.points.values()))
    pad = next(box for layer, box in boxes if layer == "M2")
    rail = start.on("M2", pad, net=tie["net"], kinds=[1])
    if len(rail) != 1:
        return None
    region = (pad[0] - 40, int(rail[0, 3]), pad[2] + 40, int(rail[0, 5]))
    # stock via metal in the gap other than the rail's own long array would hold the landing
    others = start.on("M2", region, net=tie["net"], kinds=[2])
    if any(row[4] - row[2] < 10 * (region[2] - region[0]) for row in others):
        return None
    return "gap,{},M2,{},{},{},{}".format(tie["net"], *region), region, "M2"


def stack_plant(candidate, start):
    """A wire of a new net that ends short of a stack's M3 pad on the pad's track, or None."""
    if len(candidate.straps) != 1 or len(candidate.points) < 3:
        return None
    layer = start.layers["M3"]
    tracks = layer["tracks"]
    half = layer["width"] // 2
    for at, vias in candidate.points.items():
        pads = [box for _, boxes in vias for name, box in boxes if name == "M3"]
        if len(vias) < 3 or not pads or all(any(name == "M3" for name, _ in boxes) for _, boxes in vias):
            continue
        bottom = min(box[1] for box in pads)
        centre = (pads[0][0] + pads[0][2]) // 2
        track = tracks["origin"] + round((centre - tracks["origin"]) / tracks["step"]) * tracks["step"]
        if abs(track - centre) >= layer["width"]:
            continue
        top = bottom - SHORT_GAP - half
        region = (track - half, top - 100 - half, track + half, top + half)
        near = grow(region, layer["min_spacing"])
        if start.on("M3", near).size:
            continue
        # the candidate's other tie points must stay clear of it
        if any(meets(near, box) for point, others in candidate.points.items() if point != at
               for _, boxes in others for name, box in boxes if name == "M3"):
            continue
        return f"wire,planted_stack,M3,{track},{top - 100},{track},{top}", region, "M3", at
    return None


def keep_out_plant(candidate):
    """A small block with its halo over the middle of the strap."""
    x, y = middle(candidate.straps[0]["box"])
    corner = (x - BLOCK_SIZE // 2, y - BLOCK_SIZE // 2)
    outline = (*corner, corner[0] + BLOCK_SIZE, corner[1] + BLOCK_SIZE)
    return ("macro,planted_keepout,planted_block_macro,{},{},{}".format(*corner, MACRO_HALO), grow(outline, MACRO_HALO),
            None)


def pick_plants(candidates, start):
    """Aim one plant at each of four candidates, each clear of every other candidate's metal."""
    chosen = {}
    for candidate in candidates.values():
        found = stack_plant(candidate, start)
        if found and clear(found[1], found[2], candidates, own=candidate.name):
            chosen["stack"] = (candidate, found[0], found[3])
            break
    twins = two_tie_candidates(candidates)
    for role in ("gap", "track", "keep_out"):
        for candidate in twins:
            if any(candidate is entry[0] for entry in chosen.values()):
                continue
            if role == "gap":
                found = gap_plant(candidate, start)
            elif role == "track":
                found = track_plant(candidate, start)
            else:
                found = keep_out_plant(candidate)
            if found and clear(found[1], found[2], candidates, own=candidate.name):
                chosen[role] = (candidate, found[0])
                break
    missing = {"stack", "gap", "track", "keep_out"} - set(chosen)
    assert not missing, (f"the first run's list offers no candidate clear of the others for the plants "
                         f"{', '.join(sorted(missing))}: {list(candidates)}")
    return chosen


def spare_nets(start, count):
    """Signal nets with wiring, neither clock nor protected, fewest shapes first."""
    wired = collections.Counter(start.shapes[start.shapes[:, 6] == 0, 0].tolist())
    found = [net for net in start.info["nets"] if net["type"] == "SIGNAL" and not net["protected"]
             and not net["dont_touch"] and wired.get(net["id"], 0) >= 3 and re.fullmatch(r"_\d+_|net\d+", net["name"])]
    found.sort(key=lambda net: (wired[net["id"]], net["name"]))
    assert len(found) >= count, "gcd has too few plain signal nets"
    return [net["name"] for net in found[:count]]


def wiring_of(odb, net):
    completed = openroad_python(NET_WIRING, odb, net)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return json.loads(completed.stdout.strip().splitlines()[-1])


def with_reroutes(given, extra):
    """The list with a reroute record placed after the records of each named candidate."""
    records, pending = [], dict(extra)
    numbered = [record for _, record in given]
    for index, record in enumerate(numbered):
        records.append(record)
        following = numbered[index + 1] if index + 1 < len(numbered) else None
        candidate = record.get("candidate")
        if candidate in pending and (following is None or following.get("candidate") != candidate):
            records.append(pending.pop(candidate))
    assert not pending, f"no records of {list(pending)}"
    return records


# runs

@pytest.fixture(scope="module")
def start(gcd_snapshot):
    return Start(gcd_snapshot)


@pytest.fixture(scope="module")
def first(gcd):
    """The whole method on gcd at a relaxed clock: its run file, input and change list."""
    folder = fresh(FOLDER / "first")
    data = block_start(gcd, folder, RELAXED_PERIOD)
    runfile = write_run(folder, data)
    result = pdnaugment("run", runfile, timeout=RUN_TIMEOUT)
    if result.code != 0:
        pytest.fail(f"the first run on gcd failed, so there is no list to reapply\n{result}")
    out = folder / "out"
    given = read_list(out / "changes.jsonl")
    counts = kind_counts([record for _, record in given])
    if counts["strap"] < 6:
        pytest.fail(f"the first run on gcd kept {counts['strap']} straps, too few to plant on")
    return {"folder": folder, "data": data, "runfile": runfile, "odb": folder / "inputs" / "6_final.odb",
            "out": out, "changes": out / "changes.jsonl", "given": given}


@pytest.fixture(scope="module")
def again(first):
    """The first run's list reapplied onto the very start that it was made on."""
    data = json.loads(json.dumps(first["data"]))
    data["output"]["folder"] = "again"
    runfile = write_run(first["folder"], data, name="again.toml")
    input_hash = sha256(first["odb"])
    out = first["folder"] / "again"
    if out.exists():
        shutil.rmtree(out)
    result = reapply(runfile, first["changes"])
    return {"result": result, "runfile": runfile, "odb": first["odb"], "out": out, "given": first["given"],
            "changes": first["changes"], "input_hash": input_hash}


def revised_start(folder, data, plants, memory="", spef_names=()):
    """Plant the edits on the folder's copy of gcd as the revised start, with the SPEF's names renamed to match;
    returns the run file, the revised database and its snapshot's contents."""
    inputs = Path(folder) / "inputs"
    revised = inputs / "revised.odb"
    plant(inputs / "6_final.odb", revised, *plants)
    spef = (inputs / "6_final.spef").read_text()
    for old, new in spef_names:
        spef, count = re.subn(rf"^(\*\d+) {re.escape(old)}$", rf"\1 {new}", spef, count=1, flags=re.M)
        assert count == 1, f"the SPEF's name map lacks {old}"
    (inputs / "revised.spef").write_text(spef)
    (inputs / "memory_currents.csv").write_text("master,zero_ma,upper_ma\n" + memory)
    data["design"]["odb"] = "inputs/revised.odb"
    data["design"]["spef"] = "inputs/revised.spef"
    runfile = write_run(folder, data)
    snapshot = fresh(Path(folder) / "snapshot")
    completed = openroad_python(ROOT / "pdnaugment" / "odb" / "export.py", revised, snapshot)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return runfile, revised, json.loads((snapshot / "snapshot.json").read_text())


@pytest.fixture(scope="module")
def planted(gcd, first, start):
    """The first run's list, with a reroute record added to one candidate, reapplied onto a copy of gcd with plants
    aimed at four of its candidates."""
    folder = fresh(FOLDER / "planted")
    data = block_start(gcd, folder, RELAXED_PERIOD)
    given = first["given"]
    chosen = pick_plants(candidates_of(given, start.info), start)

    # a reroute of another net on the candidate of the taken track
    carried = spare_nets(start, 2)[1]
    owner = chosen["track"][0].name
    wiring = wiring_of(folder / "inputs" / "6_final.odb", carried)
    changes = write_list(folder / "given.jsonl", with_reroutes(given, {owner: {
        "type": "reroute", "net": carried, "candidate": owner, "wiring": wiring}}))

    runfile, revised, info = revised_start(folder, data, [entry[1] for entry in chosen.values()],
                                           memory="planted_block_macro,0.0,0.0\n")
    revised_hash = sha256(revised)
    result = reapply(runfile, changes)
    return {"result": result, "folder": folder, "runfile": runfile, "odb": revised, "odb_hash": revised_hash,
            "out": folder / "out", "changes": changes, "given": read_list(changes), "chosen": chosen,
            "carried": carried, "info": info}


@pytest.fixture(scope="module")
def renamed(gcd, first, start):
    """The first run's list, with a reroute record of a signal net added to one candidate, reapplied onto a copy of
    gcd in which that net has another name. The first run on gcd reroutes no net: the one reroute that it tries
    fails the router's checker."""
    folder = fresh(FOLDER / "renamed")
    data = block_start(gcd, folder, RELAXED_PERIOD)
    given = first["given"]
    net = spare_nets(start, 1)[0]
    owner = next(iter(candidates_of(given, start.info)))
    wiring = wiring_of(folder / "inputs" / "6_final.odb", net)
    changes = write_list(folder / "given.jsonl", with_reroutes(given, {owner: {
        "type": "reroute", "net": net, "candidate": owner, "wiring": wiring}}))
    runfile, revised, info = revised_start(folder, data, [f"rename,{net},{net}_revised"],
                                           spef_names=[(net, f"{net}_revised")])
    result = reapply(runfile, changes)
    return {"result": result, "folder": folder, "runfile": runfile, "odb": revised, "out": folder / "out",
            "changes": changes, "given": read_list(changes), "owner": owner, "net": net, "info": info}


@pytest.fixture(scope="module")
def tight(gcd, first):
    """The first run's list reapplied onto the same database under the kit's own clock, where timing is failing."""
    folder = fresh(FOLDER / "tight")
    data = block_start(gcd, folder, KIT_PERIOD)
    runfile = write_run(folder, data)
    result = reapply(runfile, first["changes"])
    return {"result": result, "folder": folder, "runfile": runfile, "out": folder / "out", "given": first["given"],
            "changes": first["changes"]}


def finished(case):
    assert case["result"].code == 0, case["result"]
    return report(case["out"] / "reapply.rpt", case["given"])


def reapply_figures(case):
    path = case["out"] / "figures.json"
    assert path.is_file(), f"reapply wrote no {path}"
    figures = json.loads(path.read_text())
    assert "reapply" in figures, f"{path} has no reapply object"
    return figures["reapply"]


# the very start

def test_reapply_on_its_own_start_keeps_every_record(again):
    # Mutations caught: a strap that needs three tie points, and a pass more than the checks need.
    rows = finished(again)
    assert rows, "the first run's list has no records"
    assert [row["status"] for row, _ in rows if row["status"] != "kept"] == [], \
        "records of the list on its own start were not kept: " + ", ".join(
            f"{row['line']} {row['status']} {row['reason']}" for row, _ in rows if row["status"] != "kept")
    figures = reapply_figures(again)
    total = len(rows)
    assert figures["kept"] == total and figures["checked"] == total
    assert set(figures["dropped"].values()) == {0} and set(figures["removed"].values()) == {0}
    # one pass that drops nothing ends the checks
    assert figures["passes"] == 1


def test_reapply_on_its_own_start_gives_the_first_outputs_shapes(first, again):
    assert again["result"].code == 0, again["result"]
    done = same_shapes(first["out"] / "augmented.odb", again["out"] / "augmented.odb")
    assert done.returncode == 0, f"the output differs from the first run's:\n{done.stdout}{done.stderr}"
    added = reapply_figures(again)["added"]
    assert set(added.values()) == {0}, f"the method added {added} beyond the first output"
    assert sha256(again["odb"]) == again["input_hash"], "reapply wrote its input database"


def test_output_list_on_its_own_start_holds_the_given_records(first, again):
    assert again["result"].code == 0, again["result"]
    given_header = first["given"][0][1]
    output = read_list(again["out"] / "changes.jsonl")
    header = output[0][1]
    assert header["type"] == "header" and header["input_sha256"] == sha256(first["odb"])
    for key in ("design", "die", "dbu", "lef_sha256"):
        assert header.get(key) == given_header.get(key), f"the output header's {key} is not the start's"
    records = [record for _, record in shapes_of(output)]
    assert [without_id(record) for record in records] == [without_id(record) for _, record in shapes_of(first["given"])]
    ids = [record["id"] for record in records if "id" in record]
    assert len(ids) == len(set(ids))


# records dropped by the plants

def test_strap_on_a_taken_track_is_dropped_with_its_vias_and_reroute(planted):
    # Mutations caught: no free-run check of a strap's track, and vias or reroutes of a dropped strap kept.
    rows = finished(planted)
    candidate = planted["chosen"]["track"][0]
    found = statuses(rows, candidate.name)
    assert found[("strap", candidate.straps[0]["id"])] == ("dropped", "track_taken"), found
    for record, _ in candidate.vias:
        assert found[("via", record["id"])] == ("dropped", "candidate_dropped"), found
    assert found[("reroute", planted["carried"])] == ("dropped", "candidate_dropped"), found


def test_via_whose_landing_is_gone_is_dropped(planted):
    # Mutation caught: no check of a direct tie's far end.
    rows = finished(planted)
    candidate = planted["chosen"]["gap"][0]
    found = statuses(rows, candidate.name)
    (gone, _), = next(iter(candidate.points.values()))
    assert found[("via", gone["id"])] == ("dropped", "landing_gone"), found


def test_strap_left_with_one_tie_is_dropped_with_its_other_via(planted):
    # Mutations caught: no count of the tie points left, and no check of a direct tie's far end.
    rows = finished(planted)
    candidate = planted["chosen"]["gap"][0]
    found = statuses(rows, candidate.name)
    assert found[("strap", candidate.straps[0]["id"])] == ("dropped", "too_few_ties"), found
    (other, _), = list(candidate.points.values())[1]
    assert found[("via", other["id"])] == ("dropped", "candidate_dropped"), found


def test_stack_with_a_blocked_landing_is_broken(planted):
    # Mutations caught: no spacing check of landing pads, and the other vias of a broken stack kept.
    rows = finished(planted)
    candidate, _, at = planted["chosen"]["stack"]
    found = statuses(rows, candidate.name)
    blocked = [record["id"] for record, boxes in candidate.points[at] if any(layer == "M3" for layer, _ in boxes)]
    broken = [record["id"] for record, boxes in candidate.points[at] if record["id"] not in blocked]
    assert blocked and broken
    for number in blocked:
        assert found[("via", number)] == ("dropped", "landing_blocked"), found
    for number in broken:
        assert found[("via", number)] == ("dropped", "stack_broken"), found
    # the strap keeps two tie points or more, and the vias of the other points stand
    others = [("via", record["id"]) for point, vias in candidate.points.items() if point != at for record, _ in vias]
    standing = [("strap", candidate.straps[0]["id"]), *others]
    assert all(found[key][0] != "dropped" for key in standing), found


def test_strap_over_a_new_keep_out_is_dropped_with_its_vias(planted):
    # Mutations caught: no halo check, and the vias of a dropped strap kept.
    rows = finished(planted)
    macros = [macro for macro in planted["info"]["macros"] if macro["name"] == "planted_keepout"]
    assert macros, "the revised start's snapshot holds no planted block"
    candidate = planted["chosen"]["keep_out"][0]
    assert meets(tuple(macros[0]["halo"]), tuple(candidate.straps[0]["box"])), "the planted halo misses the strap"
    found = statuses(rows, candidate.name)
    assert found[("strap", candidate.straps[0]["id"])] == ("dropped", "keep_out"), found
    for record, _ in candidate.vias:
        assert found[("via", record["id"])] == ("dropped", "candidate_dropped"), found


def test_reroute_of_a_renamed_net_is_dropped_and_leaves_its_candidate(renamed):
    # Mutation caught: a reroute whose net is gone checked as if it were there.
    rows = finished(renamed)
    found = statuses(rows, renamed["owner"])
    assert found[("reroute", renamed["net"])] == ("dropped", "net_gone"), found
    # its candidate's own metal needs no reroute, so it passes the checks
    assert all(status != "dropped" for key, (status, _) in found.items() if key[0] != "reroute"), found


def test_records_that_no_plant_meets_pass_the_checks(planted):
    # Mutation caught: a halo check that reaches 2 um past the halo.
    rows = finished(planted)
    aimed = {entry[0].name for entry in planted["chosen"].values()}
    wrongly = [(row["line"], row["candidate"], row["reason"]) for row, record in rows
               if record["candidate"] not in aimed and row["status"] == "dropped" and record["type"] != "reroute"]
    assert wrongly == [], f"records that no plant meets were dropped: {wrongly}"


def test_revised_start_is_read_and_never_written(planted):
    # Mutation caught: a list refused because the input database's hash differs.
    # the revised start's database and run file both differ from the list's header hashes, which are not compared
    assert planted["result"].code == 0, planted["result"]
    assert sha256(planted["odb"]) == planted["odb_hash"], "reapply wrote the revised start"


# the report and the figures

@pytest.mark.parametrize("case", ["again", "planted", "renamed", "tight"])
def test_reapply_report_and_figures_agree(request, case):
    # Mutations caught: checked counting the kept records alone, and a reroute's line without its dash.
    outcome = request.getfixturevalue(case)
    rows = finished(outcome)
    figures = reapply_figures(outcome)
    assert set(figures) == FIGURE_KEYS, f"the reapply object's keys are {sorted(figures)}"
    assert Path(figures["changes"]).resolve() == Path(outcome["changes"]).resolve()
    given = [record for _, record in shapes_of(outcome["given"])]
    assert figures["records"] == kind_counts(given)
    assert set(figures["dropped"]) == set(REASONS), f"dropped holds {sorted(figures['dropped'])}"
    assert set(figures["removed"]) == set(REMOVALS), f"removed holds {sorted(figures['removed'])}"
    dropped = collections.Counter(row["reason"] for row, _ in rows if row["status"] == "dropped")
    removed = collections.Counter(row["reason"] for row, _ in rows if row["status"] == "removed")
    assert figures["dropped"] == {reason: dropped.get(reason, 0) for reason in REASONS}
    assert figures["removed"] == {reason: removed.get(reason, 0) for reason in REMOVALS}
    kept = sum(row["status"] == "kept" for row, _ in rows)
    assert figures["kept"] == kept
    assert figures["checked"] == kept + sum(removed.values())
    assert figures["checked"] + sum(dropped.values()) == len(given)
    assert set(figures["by_kind"]) == set(KINDS)
    for kind in KINDS:
        assert figures["by_kind"][kind] == {status: sum(row["status"] == status and row["kind"] == kind
                                                        for row, _ in rows)
                                            for status in ("kept", "dropped", "removed")}, kind
    assert isinstance(figures["passes"], int) and figures["passes"] >= (2 if dropped else 1)
    assert set(figures["added"]) == {"candidates", "straps", "vias", "reroutes"}
    output = [record for _, record in shapes_of(read_list(outcome["out"] / "changes.jsonl"))]
    added = output[kept:]
    assert figures["added"] == {"candidates": len({record["candidate"] for record in added}),
                                "straps": kind_counts(added)["strap"], "vias": kind_counts(added)["via"],
                                "reroutes": kind_counts(added)["reroute"]}


def test_report_heads_name_the_list_and_the_revised_start(planted):
    # Mutation caught: head lines that name neither file.
    finished(planted)
    heads = [line for line in (planted["out"] / "reapply.rpt").read_text().splitlines() if line.startswith("#")]
    assert any(planted["changes"].name in line for line in heads), heads
    assert any(planted["odb"].name in line for line in heads), heads


def test_output_list_holds_the_kept_records_renumbered_ahead(planted):
    # Mutation caught: the kept candidates written after those that the method added.
    rows = finished(planted)
    output = read_list(planted["out"] / "changes.jsonl")
    header = output[0][1]
    assert header["type"] == "header" and header["input_sha256"] == planted["odb_hash"]
    assert header.get("design") == planted["info"]["design"] and header.get("die") == planted["info"]["die"]
    records = [record for _, record in shapes_of(output)]
    kept = [record for row, record in rows if row["status"] == "kept"]
    assert [without_id(record) for record in records[:len(kept)]] == [without_id(record) for record in kept]
    ids = [record["id"] for record in records if "id" in record]
    assert len(ids) == len(set(ids)), "ids repeat in the output list"


@pytest.mark.parametrize("case", ["again", "planted", "tight"])
def test_output_list_replays_onto_a_fresh_copy_with_the_same_shapes(request, case, scratch):
    # Mutation caught: an output list that lacks one via of the output database.
    outcome = request.getfixturevalue(case)
    assert outcome["result"].code == 0, outcome["result"]
    changes = outcome["out"] / "changes.jsonl"
    result = pdnaugment("replay", outcome["runfile"], "--changes", changes, "--out", scratch / "replayed", timeout=300)
    assert result.code == 0, result
    done = same_shapes(outcome["out"] / "augmented.odb", scratch / "replayed" / "augmented.odb", changes)
    assert done.returncode == 0, done.stdout + done.stderr


# re-timing

# A listed miss (README, known issues): signal nets with 1 ps or less of margin get no coupling budget, and on gcd
# under the kit's clock that refuses every strap of the list by its coupling before re-timing, so no record is
# reverted there and the report of a revert is not exercised by this case.
@pytest.mark.xfail(strict=True, reason="no record reaches re-timing under the kit's clock since spent nets get "
                   "no coupling budget")
def test_kept_record_reverted_by_re_timing_shows_as_removed_timing(tight):
    # Mutation caught: a revert after re-timing reported as a failed reroute.
    rows = finished(tight)
    removed = [(row, record) for row, record in rows if row["status"] == "removed" and row["reason"] == "timing"]
    summary = collections.Counter((row["status"], row["reason"]) for row, _ in rows)
    assert removed, f"no record of the list was reverted by re-timing under the kit's clock: {dict(summary)}"
    output = [without_id(record) for _, record in shapes_of(read_list(tight["out"] / "changes.jsonl"))]
    assert not [record for _, record in removed if without_id(record) in output], "a removed record is in the output"
    assert reapply_figures(tight)["removed"]["timing"] == len(removed)


# refused lists

def header_edit(change):
    def edit(records):
        change(records[0])
        return records
    return edit


def first_of(kind):
    def find(records):
        return next(index for index, record in enumerate(records) if record["type"] == kind)
    return find


def broken_record(records):
    index = first_of("strap")(records)
    del records[index]["box"]
    return records


def unsupported_kind(records):
    index = first_of("strap")(records)
    records.insert(index, {"type": "blockage", "id": 999999, "candidate": records[index]["candidate"],
                           "net": records[index]["net"], "layer": records[index]["layer"],
                           "box": records[index]["box"]})
    return records


def via_definition_after_shapes(records):
    index = first_of("via_def")(records)
    definition = records.pop(index)
    records.append(definition)
    return records


def other_lef_name(records):
    lefs = records[0]["lef_sha256"]
    name = sorted(lefs)[-1]
    lefs[name + "_revised"] = lefs.pop(name)
    return records


def other_lef_hash(records):
    lefs = records[0]["lef_sha256"]
    lefs[sorted(lefs)[0]] = "0" * 64
    return records


REFUSED = {
    "other_design": header_edit(lambda head: head.update(design=head.get("design", "gcd") + "_other")),
    "other_die": header_edit(lambda head: head.update(die=[0, 0, 2 * head.get("die", [0, 0, 8574, 8574])[2],
                                                          head.get("die", [0, 0, 8574, 8574])[3]])),
    "other_dbu": header_edit(lambda head: head.update(dbu=2 * head["dbu"])),
    "header_without_design": header_edit(lambda head: head.pop("design", None)),
    "header_without_die": header_edit(lambda head: head.pop("die", None)),
    "other_lef_hash": other_lef_hash,
    "other_lef_name": other_lef_name,
    "broken_record": broken_record,
    "unsupported_kind": unsupported_kind,
    "via_definition_after_shapes": via_definition_after_shapes,
}


def assert_refused(result, folder, before_output, before_odb, given=None, before_given=None):
    assert result.code == 2, result
    lines = [line for line in result.err.splitlines() if line.strip()]
    assert len(lines) == 1 and lines[0].startswith("pdnaugment: error:"), f"standard error must hold one line\n{result}"
    assert "Traceback" not in result.out + result.err, result
    assert tree_state(folder / "out") == before_output, "the output folder changed"
    assert sha256(folder / "inputs" / "6_final.odb") == before_odb, "the input database was written"
    if given is not None:
        assert sha256(given) == before_given, "the given list was written"


def refusal_setup(gcd, folder):
    runfile = write_run(folder, block_start(gcd, folder, RELAXED_PERIOD))
    output = folder / "out"
    output.mkdir()
    (output / "marker.txt").write_text("left here before the run\n")
    return runfile, tree_state(output), sha256(folder / "inputs" / "6_final.odb")


@pytest.mark.parametrize("case", sorted(REFUSED))
def test_list_that_does_not_fit_is_refused_before_writing(gcd, first, scratch, case):
    # Mutations caught: each case with its own check taken out (design, die, database units, header keys, LEF
    # hashes, a record's fields, kinds, the order of via definitions). A LEF name that the list does not name is
    # also caught by the hash check, and is seen to fail once both checks are out.
    runfile, before_output, before_odb = refusal_setup(gcd, scratch)
    records = REFUSED[case]([dict(record) for _, record in json.loads(json.dumps(first["given"]))])
    given = write_list(scratch / "given.jsonl", records)
    before_given = sha256(given)
    result = reapply(runfile, given, timeout=300)
    assert_refused(result, scratch, before_output, before_odb, given, before_given)


@pytest.mark.parametrize("case", ["missing", "not_json"])
def test_list_that_cannot_be_read_is_refused_before_writing(gcd, first, scratch, case):
    # Mutations caught: a line that is not JSON skipped, and a missing file left to raise.
    runfile, before_output, before_odb = refusal_setup(gcd, scratch)
    given = scratch / "given.jsonl"
    if case == "not_json":
        lines = first["changes"].read_text().splitlines()
        given.write_text("\n".join([*lines[:2], "{not json", *lines[2:]]) + "\n")
    result = reapply(runfile, given, timeout=300)
    assert_refused(result, scratch, before_output, before_odb)
