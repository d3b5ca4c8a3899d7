import re
import subprocess
import sys

import klayout.db as db
from conftest import ROOT

SCRIPT = ROOT / "tests" / "e2e" / "die_drc.py"
PINS = "ram M4 10.0000 1.0000 10.0240 1.0240\n"


def report(top="router_tile", items=()):
    categories = "".join(f"<category><name>R.{number}</name><description>R.{number} : a rule</description></category>"
                         for number in range(120))
    found = "".join(f"<item><category>'{rule}'</category><cell>{top}</cell><values><value>{value}</value></values></item>"
                    for rule, value in items)
    return (f"<?xml version='1.0' encoding='utf-8'?><report-database><top-cell>{top}</top-cell>"
            f"<categories>{categories}</categories><items>{found}</items></report-database>")


def markers(tmp_path, text, pins=PINS):
    (tmp_path / "die.lyrdb").write_text(text)
    (tmp_path / "pins.txt").write_text(pins)
    done = subprocess.run([sys.executable, str(SCRIPT), "markers", str(tmp_path / "die.lyrdb"), str(tmp_path / "pins.txt"),
                           "router_tile", str(tmp_path / "markers.tsv")], capture_output=True, text=True, timeout=120)
    lines = (tmp_path / "markers.tsv").read_text().splitlines() if done.returncode == 0 else []
    return done, lines


def test_markers_by_rule_and_box(tmp_path):
    done, lines = markers(tmp_path, report(items=[
        ("M5.AUX.3", "polygon: (30.0,55.6;30.0,55.68;30.14,55.68;30.14,55.6)"),
        ("M1.S.2M1.S.2 : Min. spacing : 18nm", "edge-pair: (1.0,2.0;1.0,2.1)/(1.01,2.1;1.01,2.0)")]))
    assert done.returncode == 0, done.stderr
    assert lines == ["rule\tx0\ty0\tx1\ty1", "M1.S.2\t1.0000\t2.0000\t1.0100\t2.1000",
                     "M5.AUX.3\t30.0000\t55.6000\t30.1400\t55.6800"]
    assert (tmp_path / "ran.txt").read_text().split() == sorted(f"R.{number}" for number in range(120))


def test_markers_on_a_black_box_pin_of_its_layer_are_left_out(tmp_path):
    done, lines = markers(tmp_path, report(items=[
        ("M4.S.3", "edge-pair: (10.002,1.002;10.002,1.02)/(10.02,1.02;10.02,1.002)"),
        ("V4.M5.AUX.2", "polygon: (10.002,1.002;10.002,1.02;10.02,1.02;10.02,1.002)")]))
    assert done.returncode == 0, done.stderr
    assert [line.split("\t")[0] for line in lines[1:]] == ["V4.M5.AUX.2"]


def test_a_report_on_another_cell_fails(tmp_path):
    done, _ = markers(tmp_path, report(top="other"))
    assert done.returncode != 0
    assert "no report on router_tile" in done.stderr


def test_a_marker_without_place_fails(tmp_path):
    done, _ = markers(tmp_path, report(items=[("M5.AUX.3", "text: nothing")]))
    assert done.returncode != 0


def test_a_bad_pin_line_fails(tmp_path):
    done, _ = markers(tmp_path, report(), pins="ram M4 10.0 1.0\n")
    assert done.returncode != 0
    assert "not a pin line" in done.stderr


def tile(path, cell_x, strap_y):
    """A top with one cell of M1 and fin shapes at cell_x, and an M5 strap at strap_y, all in um."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top, cell = layout.create_cell("router_tile"), layout.create_cell("INVx1")
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 0.018, 0.2))
    cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, 0.2, 0.01))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(cell_x, 0)))
    top.shapes(layout.layer(50, 0)).insert(db.DBox(0, strap_y, 5, strap_y + 0.12))
    layout.write(str(path))
    return path


def same_front(reference, changed):
    return subprocess.run([sys.executable, str(SCRIPT), "same-front", str(reference), str(changed), "router_tile"],
                          capture_output=True, text=True, timeout=120)


def test_added_metal_keeps_the_front_end(tmp_path):
    done = same_front(tile(tmp_path / "a.gds", 1.0, 2.0), tile(tmp_path / "b.gds", 1.0, 3.0))
    assert done.returncode == 0, done.stderr


def test_a_moved_cell_changes_the_front_end(tmp_path):
    done = same_front(tile(tmp_path / "a.gds", 1.0, 2.0), tile(tmp_path / "b.gds", 1.054, 2.0))
    assert done.returncode != 0
    assert "places 2 cells" in done.stderr


def deck(tmp_path, part):
    done = subprocess.run([sys.executable, str(SCRIPT), "deck", str(tmp_path / f"{part}.drc"), "20", "2", part],
                          capture_output=True, text=True, timeout=120)
    text = (tmp_path / f"{part}.drc").read_text() if done.returncode == 0 else ""
    return done, set(re.findall(r'\.output\("([^"]+)"', text)), text


def test_the_back_part_holds_the_rules_from_m2_up(tmp_path):
    _, every, text = deck(tmp_path, "all")
    done, back, text = deck(tmp_path, "back")
    assert done.returncode == 0, done.stderr
    assert "tiles(20.um)" in text and "threads(2)" in text and "\ndeep" not in text
    assert {"M2.W.1", "V1.S.1", "M5.AUX.3", "V6.S.1-2-3"} <= back
    assert not any(rule.split(".")[0] in ("WELL", "FIN", "GATE", "ACTIVE", "LIG", "LISD", "V0", "M1") for rule in back)
    assert back < every and "GATE.ACTIVE.S.4" in every


def test_an_unknown_part_fails(tmp_path):
    done, _, _ = deck(tmp_path, "front")
    assert done.returncode != 0
