import subprocess
import sys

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
