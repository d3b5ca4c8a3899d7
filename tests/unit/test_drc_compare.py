import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "tests" / "e2e" / "drc_compare.py"
HEADER = "rule\tx0\ty0\tx1\ty1\n"
START = HEADER + "V4.M5.AUX.2\t10.0000\t20.0000\t10.1000\t20.0500\nM1.S.2\t1.0000\t1.0000\t1.0200\t1.0500\n"


RAN = "M1.S.2\nM5.AUX.3\nV4.M5.AUX.2\nV5.M6.AUX.2\n"


def compare(tmp_path, reference, changed, ran_reference=RAN, ran_changed=RAN):
    for name, markers, ran in (("reference", reference, ran_reference), ("changed", changed, ran_changed)):
        (tmp_path / name).mkdir(exist_ok=True)
        (tmp_path / name / "markers.tsv").write_text(markers)
        (tmp_path / name / "ran.txt").write_text(ran)
    done = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "reference" / "markers.tsv"),
                           str(tmp_path / "changed" / "markers.tsv"), str(tmp_path / "out.md")],
                          capture_output=True, text=True, timeout=120)
    report = (tmp_path / "out.md").read_text() if (tmp_path / "out.md").exists() else ""
    return done, report


def test_same_markers_pass(tmp_path):
    done, report = compare(tmp_path, START, START)
    assert done.returncode == 0, done.stderr
    assert "0 markers are new" in report


def test_new_stock_marker_is_listed_not_failed(tmp_path):
    done, report = compare(tmp_path, START, START + "V5.M6.AUX.2\t30.0000\t40.0000\t30.0900\t40.0400\n")
    assert done.returncode == 0, done.stderr
    assert "| V5.M6.AUX.2 | no | 0 | 1 | 1 |" in report


def test_new_marker_of_a_judged_rule_fails(tmp_path):
    done, report = compare(tmp_path, START, START + "M5.AUX.3\t30.0000\t55.6000\t30.1400\t55.6800\n")
    assert done.returncode == 1, done.stdout + done.stderr
    assert "M5.AUX.3 at (30.070, 55.640)" in report


def test_a_moved_marker_counts_as_new(tmp_path):
    moved = START.replace("10.0000\t20.0000\t10.1000", "10.0050\t20.0000\t10.1050")
    done, report = compare(tmp_path, START, moved)
    assert done.returncode == 0, done.stderr
    assert "1 markers are new, 1 are gone" in report


def test_a_line_that_does_not_parse_fails(tmp_path):
    done, _ = compare(tmp_path, START, START + "M5.AUX.3 30.0 55.6 30.1\n")
    assert done.returncode == 2
    assert "not a marker line" in done.stderr


def test_a_file_without_header_fails(tmp_path):
    done, _ = compare(tmp_path, START, START[len(HEADER):])
    assert done.returncode == 2


def test_an_empty_reference_fails(tmp_path):
    done, _ = compare(tmp_path, HEADER, START)
    assert done.returncode == 2


def test_rules_that_ran_in_one_run_only_are_not_compared(tmp_path):
    changed = HEADER + "V4.M5.AUX.2\t10.0000\t20.0000\t10.1000\t20.0500\n"
    done, report = compare(tmp_path, START, changed, ran_changed="M5.AUX.3\nV4.M5.AUX.2\nV5.M6.AUX.2\n")
    assert done.returncode == 0, done.stderr
    assert "| M1.S.2 | no | 1 | not run | - |" in report
    assert "0 markers are new, 0 are gone" in report


def test_a_marker_of_a_rule_that_did_not_run_fails(tmp_path):
    done, _ = compare(tmp_path, START, START, ran_changed="M5.AUX.3\nV4.M5.AUX.2\n")
    assert done.returncode == 2
    assert "did not run" in done.stderr


def test_a_run_without_its_rules_fails(tmp_path):
    done, _ = compare(tmp_path, START, START, ran_changed="")
    assert done.returncode == 2
