import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tests" / "e2e" / "same_result.py"


def judged(folder, text, voltage):
    (folder / "ir").mkdir(parents=True)
    text = text.replace("RUN", str(folder))
    report = {"checks": {"ir": {"status": "pass", "seconds": 1.0,
                                "items": [{"name": "drop/VDD", "status": "pass", "text": text}]}}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "ir" / "VDD.voltage.csv").write_text(f"instance,voltage\nu1,{voltage}\n")
    return folder


def run(*folders):
    return subprocess.run([sys.executable, SCRIPT, *map(str, folders)], capture_output=True, text=True)


def test_same_runs_pass(tmp_path):
    first = judged(tmp_path / "a", "3.1 % (at most 5)", 0.68)
    second = judged(tmp_path / "b", "3.1 % (at most 5)", 0.68)
    assert run(first, second).returncode == 0


def test_other_voltage_fails(tmp_path):
    first = judged(tmp_path / "a", "3.1 % (at most 5)", 0.68)
    second = judged(tmp_path / "b", "3.1 % (at most 5)", 0.67)
    result = run(first, second)
    assert result.returncode == 1 and "voltages differ" in result.stdout


def test_other_item_fails(tmp_path):
    first = judged(tmp_path / "a", "3.1 % (at most 5)", 0.68)
    second = judged(tmp_path / "b", "3.2 % (at most 5)", 0.68)
    assert run(first, second).returncode == 1


def test_missing_report_fails(tmp_path):
    first = judged(tmp_path / "a", "3.1 % (at most 5)", 0.68)
    (tmp_path / "b").mkdir()
    assert run(first, tmp_path / "b").returncode == 2


def test_own_folder_in_a_text_is_no_difference(tmp_path):
    first = judged(tmp_path / "a", "markers in RUN/drc/violations.txt", 0.68)
    second = judged(tmp_path / "b", "markers in RUN/drc/violations.txt", 0.68)
    assert run(first, second).returncode == 0


def test_other_file_in_a_text_fails(tmp_path):
    first = judged(tmp_path / "a", "markers in RUN/drc/violations.txt", 0.68)
    second = judged(tmp_path / "b", "markers in RUN/drc/other.txt", 0.68)
    assert run(first, second).returncode == 1
