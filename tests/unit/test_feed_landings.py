import pytest

from conftest import ROOT, openroad_python

CHECK = ROOT / "tests" / "e2e" / "feed_landings.py"
PLANT = ROOT / "tests" / "unit" / "plant_landing.py"


def planted(gcd, scratch, kind, *options):
    copy = scratch / f"{kind}.odb"
    done = openroad_python(PLANT, gcd["odb"], copy, kind, *options)
    assert done.returncode == 0 and copy.is_file(), done.stdout + done.stderr
    box = done.stdout.split("planted", 1)[1].split()[1:5]
    return copy, " ".join(box)


def test_the_start_against_itself_passes(gcd):
    done = openroad_python(CHECK, gcd["odb"], gcd["odb"])
    assert done.returncode == 0, done.stdout + done.stderr
    assert "4 feed pins on M6" in done.stdout and "0 over a feed pin" in done.stdout


@pytest.mark.parametrize("kind, layer", [("signal", "M7"), ("strap", "M7"), ("cut", "V6")])
def test_a_shape_planted_over_a_feed_pin_fails(gcd, scratch, kind, layer):
    copy, box = planted(gcd, scratch, kind)

    done = openroad_python(CHECK, copy, gcd["odb"])

    assert done.returncode == 1, done.stdout + done.stderr
    offending = [line for line in done.stdout.splitlines() if "over the VDD feed pin" in line]
    assert any(f" {layer} " in line for line in offending), done.stdout
    if kind != "cut":
        # a routed wire's extensions reach past its points, so only its run along x is exact
        assert any(box.split()[0] in line and box.split()[2] in line for line in offending), done.stdout


@pytest.mark.parametrize("kind", ["signal", "strap", "cut"])
def test_a_shape_planted_clear_of_the_feed_pins_passes(gcd, scratch, kind):
    copy, _ = planted(gcd, scratch, kind, "--away")

    done = openroad_python(CHECK, copy, gcd["odb"])

    assert done.returncode == 0, done.stdout + done.stderr
    added = 2 if kind == "cut" else 1
    assert f"{added} shapes on M7 or V6, {added} of them added, 0 over a feed pin" in done.stdout


def test_a_missing_database_cannot_be_checked(gcd, scratch):
    done = openroad_python(CHECK, scratch / "missing.odb", gcd["odb"])
    assert done.returncode == 2
    assert "cannot check" in done.stderr


def test_feed_pins_that_differ_from_the_start_cannot_be_checked(gcd):
    # the same block on a technology with other layer names
    done = openroad_python(CHECK, gcd["foreign"], gcd["odb"])
    assert done.returncode == 2, done.stdout + done.stderr
    assert "differ" in done.stderr
