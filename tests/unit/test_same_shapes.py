import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "tests" / "e2e" / "same_shapes.py"


def compare(first, second):
    return subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)], capture_output=True, text=True,
                          timeout=300)


def test_a_database_equals_itself(gcd):
    done = compare(gcd["odb"], gcd["odb"])
    assert done.returncode == 0, done.stderr


def test_routed_and_placed_databases_differ(gcd):
    done = compare(gcd["odb"], gcd["placed"])
    assert done.returncode == 1, done.stdout + done.stderr
    assert "differ" in done.stderr
