import collections
import json
import re
import shutil
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as db
import numpy as np
import pytest

from conftest import ROOT
from pdnaugment import candidates, occupancy
from pdnaugment.occupancy import DECK_TIP_GROW, Occupancy, tip_clusters, tip_pairs, tip_zones
from test_occupancy import SIGNAL, VDD, VSS, snapshot

sys.path.insert(0, str(ROOT / "tests" / "e2e"))
import die_drc  # noqa: E402

CASE = json.loads((ROOT / "tests" / "cases" / "line_end" / "tip_pair.json").read_text())
NETS = {"VDD": VDD, "VSS": VSS}
# track pitch and minimum width (nm) of the horizontal layers that the deck's tip-to-tip rules grow across
HORIZONTAL = {"M4": (48, 24), "M6": (64, 32)}
CELL_STEP = 25000


def wire_box(layer, track, low, high, width=None):
    pitch, narrow = HORIZONTAL[layer]
    half = (width or narrow) // 2
    return (low, track * pitch - half, high, track * pitch + half)


def wires(layer):
    return {wire["name"]: wire_box(layer, wire["track"], wire["from_nm"], wire["to_nm"]) for wire in CASE["wires"]}


def strap(layer):
    return wire_box(layer, CASE["strap"]["track"], CASE["strap"]["from_nm"], CASE["strap"]["to_nm"])


def block(layer):
    """The case as a snapshot: the supply's stock M5 straps and the signal wires on the layer."""
    size = CASE["block_nm"]
    shapes = []
    for entry in CASE["supply"]:
        half = entry["width_nm"] // 2
        shapes.append((NETS[entry["net"]], int(entry["layer"][1:]), entry["x_nm"] - half, 0, entry["x_nm"] + half, size, 1))
    shapes += [(SIGNAL, int(layer[1:]), *box, 0) for box in wires(layer).values()]
    return snapshot(shapes)


def offered(layer):
    window = CASE["window"]
    pitch = HORIZONTAL[layer][0]
    region = (window["from_nm"], window["tracks"][0] * pitch, window["to_nm"], window["tracks"][1] * pitch)
    return candidates.generate(block(layer), layers=[layer], region=region, keep_clear_over_pins=False, stride=1,
                               limit=None)


def old_rules(monkeypatch):
    """The checks as they were before the tip-to-tip rules joined them."""
    monkeypatch.setattr(occupancy, "DECK_TIP_LEVELS", ())


# the rule

def test_the_pair_is_found_and_lies_in_two_polygons():
    boxes = np.array(list(wires("M4").values()))
    first, second = tip_pairs(boxes, True)
    assert list(zip(first.tolist(), second.tolist())) == [(0, 1)]
    label = tip_clusters(boxes, True)
    assert label[0] != label[1] and label[1] == label[2]


@pytest.mark.parametrize("gap_along, gap_across, flagged", [(39, 24, True), (40, 24, False), (1, 47, True),
                                                            (1, 48, False), (39, -10, True), (0, 24, False)])
def test_pairs_by_the_deck_figures(gap_along, gap_across, flagged):
    # the deck flags facing ends less than 40 nm apart along whose raw ends reach into each other's 48 nm growth
    boxes = np.array([(0, 0, 1000, 24), (1000 + gap_along, 24 + gap_across, 2000, 48 + gap_across)])
    assert (len(tip_pairs(boxes, True)[0]) == 1) == flagged


def test_a_covered_end_is_no_line_end():
    # the first box ends inside a longer one, so the metal's end lies at 1500
    boxes = np.array([(0, 0, 1000, 24), (500, 0, 1500, 24), (1520, 48, 3000, 72)])
    assert list(zip(*(side.tolist() for side in tip_pairs(boxes, True)))) == [(1, 2)]


@pytest.mark.parametrize("layer", sorted(HORIZONTAL))
def test_strap_past_the_pair_is_refused(layer, monkeypatch):
    new = Occupancy(block(layer), keep_clear_over_pins=False)
    assert not new.check(int(layer[1:]), [strap(layer)], VDD).ok[0]
    old_rules(monkeypatch)
    old = Occupancy(block(layer), keep_clear_over_pins=False)
    assert old.check(int(layer[1:]), [strap(layer)], VDD).ok[0], "the spacing rules alone let the strap pass"


@pytest.mark.parametrize("layer", sorted(HORIZONTAL))
def test_free_runs_keep_off_the_pair(layer):
    level = int(layer[1:])
    pitch, narrow = HORIZONTAL[layer]
    first = wires(layer)["first"]
    tracks, low, high = Occupancy(block(layer), keep_clear_over_pins=False).free_runs(level, narrow, VDD)
    for track in np.unique(tracks).tolist():
        centre = track * pitch
        gap = max(first[1] - (centre + narrow // 2), (centre - narrow // 2) - first[3])
        mine = tracks == track
        # a strap whose growth would touch the first wire's may not run beside it, nor over the pair's span
        if gap <= 2 * DECK_TIP_GROW:
            assert not ((low[mine] <= first[2]) & (high[mine] >= first[0])).any(), track
    # two tracks past the reach the whole stretch is free
    clear = CASE["wires"][0]["track"] - (2 * DECK_TIP_GROW + narrow) // pitch - 1
    assert ((tracks == clear) & (low <= first[0]) & (high >= first[2])).any()


def test_no_zone_without_a_pair():
    boxes = np.array([(0, 0, 1000, 24), (1040, 48, 2000, 72), (0, 96, 2000, 120)])
    assert len(tip_zones(boxes, True)) == 0


@pytest.mark.parametrize("layer", sorted(HORIZONTAL))
def test_candidates_keep_off_the_pair(layer, monkeypatch):
    level = int(layer[1:])
    reach = 2 * DECK_TIP_GROW
    first = wires(layer)["first"]

    def touching(candidate):
        shapes = np.asarray(candidate.shapes, np.int64).reshape(-1, 5)
        mine = shapes[shapes[:, 0] == level, 1:]
        return bool(((mine[:, 0] <= first[2]) & (mine[:, 2] >= first[0]) & (mine[:, 1] <= first[3] + reach)
                     & (mine[:, 3] >= first[1] - reach)).any())

    new = offered(layer)
    assert new, "the case offers candidates away from the pair"
    assert not [candidate.id for candidate in new if touching(candidate)]
    old_rules(monkeypatch)
    assert [candidate.id for candidate in offered(layer) if touching(candidate)], "the old rules offer straps there"


# the kit's deck

def run_deck(folder, cells):
    """Markers of the kit's deck, from M2 up, on cells {name: [(layer name, box nm)]} laid out side by side;
    returns {name: Counter of (rule, box relative to the cell)}."""
    if shutil.which("klayout") is None:
        pytest.fail("klayout is not on PATH, so the kit's deck cannot run")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    names = list(cells)
    for index, name in enumerate(names):
        cell = layout.create_cell(re.sub(r"\W", "_", name))
        for layer, box in cells[name]:
            cell.shapes(layout.layer(die_drc.METAL[layer], die_drc.DRAWN)).insert(db.Box(*box))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(index * CELL_STEP, 0))))
    layout.write(str(folder / "cases.gds"))
    die_drc.deck(folder / "deck.drc", (len(names) + 1) * CELL_STEP / 1000, 2, "back")
    done = subprocess.run(["klayout", "-b", "-r", "deck.drc", "-rd", "in_gds=cases.gds", "-rd", "report_file=cases.lyrdb",
                           "-rd", "top_cell=top", "-rd", "topcell=top"], cwd=folder, capture_output=True, text=True,
                          timeout=600)
    if done.returncode != 0 or "DECK FINISHED" not in done.stdout:
        pytest.fail(f"the kit's deck failed (exit {done.returncode}):\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    root = ElementTree.parse(folder / "cases.lyrdb").getroot()
    found = {name: collections.Counter() for name in names}
    for item in root.iterfind("items/item"):
        rule = die_drc.rule_name(item.findtext("category", "").strip("'\""))
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(round(float(x) * 1000), round(float(y) * 1000))
                  for x, y in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", values)]
        if not points:
            pytest.fail(f"a marker of {rule} has no place: {values[:80]!r}")
        index = min(xy[0] for xy in points) // CELL_STEP
        shift = index * CELL_STEP
        xs, ys = zip(*points)
        found[names[index]][rule, (min(xs) - shift, min(ys), max(xs) - shift, max(ys))] += 1
    return found


def layer_metal(candidate, layer):
    shapes = np.asarray(candidate.shapes, np.int64).reshape(-1, 5)
    return [(layer, tuple(row[1:])) for row in shapes[shapes[:, 0] == int(layer[1:])].tolist()]


@pytest.mark.parametrize("layer", sorted(HORIZONTAL))
def test_kit_deck_flags_the_old_strap_and_none_of_the_new_candidates(layer, scratch, monkeypatch):
    base = [(layer, box) for box in wires(layer).values()]
    new = offered(layer)
    old_rules(monkeypatch)
    old = offered(layer)
    monkeypatch.undo()
    cells = {"wires": base, "strap": base + [(layer, strap(layer))]}
    cells |= {f"new {candidate.id}": base + layer_metal(candidate, layer) for candidate in new}
    cells |= {f"old {candidate.id}": base + layer_metal(candidate, layer) for candidate in old}
    found = run_deck(scratch, cells)

    reference = found["wires"]
    rules = {f"{layer}.S.3", f"{layer}.S.4"}
    assert sorted(rule for rule, _ in reference.elements()) == [f"{layer}.S.3"] * 2, reference
    added = {name: sorted(rule for rule, _ in (markers - reference).elements() if rule.startswith(layer + "."))
             for name, markers in found.items()}
    assert f"{layer}.S.4" in added["strap"], added["strap"]
    faults = {name: rule for name, rule in added.items() if name.startswith("new") and rule}
    assert not faults, f"new markers on {layer}: {faults}"
    if layer == "M4":
        # the full router's case: the old rules offered a strap that the deck flags
        assert any(rules & set(rule) for name, rule in added.items() if name.startswith("old"))


@pytest.mark.parametrize("layer, pitch, width", [("M5", 48, 24), ("M7", 64, 32)])
def test_kit_deck_has_no_tip_rule_across_vertical_layers(layer, pitch, width, scratch):
    # The same pair and strap turned upright: M5.S.3/S.4 and M7.S.3/S.4 grow the shapes along the line, so they
    # flag nothing here, and the tool keeps only its corner rule on these layers.
    def upright(track, low, high):
        return (track * pitch - width // 2, low, track * pitch + width // 2, high)

    base = [(layer, upright(wire["track"], wire["from_nm"], wire["to_nm"])) for wire in CASE["wires"]]
    tip = CASE["strap"]
    found = run_deck(scratch, {"wires": base, "strap": base + [(layer, upright(tip["track"], tip["from_nm"], tip["to_nm"]))]})
    for name, markers in found.items():
        assert not [rule for rule, _ in markers if rule.startswith(layer + ".S.")], (name, markers)
