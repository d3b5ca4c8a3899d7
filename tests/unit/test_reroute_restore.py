import pytest

from pdnaugment.model import Candidate, Strap
from pdnaugment.reroute import Restoration, restore
from pdnaugment.snapshot import Snapshot

# M4 tracks of the kit lie at 12 + 48 k nm; a minimum wire is 24 nm wide and needs 24 nm, a wider shape 72 nm.
TRACK = 12 + 48 * 50
M4 = 4


def wire(track, x0, x1, width=24, level=M4):
    """An M4 shape centred on a track, as (level, x0, y0, x1, y1)."""
    return (level, x0, track - width // 2, x1, track + width // 2)


def candidate(name, rows, rips=()):
    straps = [Strap("VDD", "M4", row[1:]) for row in rows]
    return Candidate(name, "VDD", straps, [], rips=list(rips), shapes=[list(row) for row in rows])


@pytest.fixture(scope="module")
def rules(gcd_snapshot):
    return Snapshot.load(gcd_snapshot)


def state(later, kept_extra=None, chosen_extra=(), input_extra=None):
    """Net n was ripped by candidate x, whose reroute put it four tracks lower. x is reverted, so n goes back to its
    input wiring on TRACK, where later candidates may now stand."""
    input_shapes = {"n": [wire(TRACK, 1000, 3000)]}
    input_shapes.update(input_extra or {})
    kept = {"n": ("x", [wire(TRACK - 192, 1000, 3000)])}
    kept.update(kept_extra or {})
    chosen = list(later) + list(chosen_extra)
    return {"reverted": ["x"], "chosen": chosen, "kept": kept, "input_shapes": input_shapes,
            "candidate_shapes": {each.id: [tuple(row) for row in each.shapes] for each in chosen}}


def run(rules, case):
    result = restore(case["reverted"], case["chosen"], case["kept"], case["input_shapes"], case["candidate_shapes"],
                     rules)
    assert isinstance(result, Restoration)
    return result


def covered(box, windows):
    level, x0, y0, x1, y1 = box
    return any(w[0] <= x0 and w[1] <= y0 and w[2] >= x1 and w[3] >= y1 for w in windows)


# a later strap on the restored track

@pytest.mark.parametrize("strap", [
    wire(TRACK, 2000, 5000),  # on the same track: a short
    wire(TRACK + 96, 2000, 5000, width=120),  # wide, 24 nm off the wire where 72 nm are needed
], ids=["same track", "wide strap beside"])
def test_strap_on_the_restored_track_is_reverted(rules, strap):
    # Mutations caught: restore() that skips the check of restored wiring, and one that checks overlap only, not
    # the spacing of the wider shape.
    later = candidate("y", [strap])
    result = run(rules, state([later]))
    assert set(result.reverted) == {"y"}
    assert result.reroute == []
    assert result.restored == ["n"]
    assert covered(wire(TRACK, 1000, 3000), result.windows)


def test_strap_that_keeps_its_spacing_stays(rules):
    # Mutation caught: restore() that counts a shape one track away as a conflict whatever its width.
    later = candidate("y", [wire(TRACK + 48, 2000, 5000)])
    result = run(rules, state([later]))
    assert result.reverted == [] and result.reroute == []
    assert result.restored == ["n"]
    assert covered(wire(TRACK, 1000, 3000), result.windows)


def test_blocking_candidate_goes_with_its_group(rules):
    # Mutation caught: restore() that reverts the blocking candidate alone, leaving the other candidate of its
    # group with a stack that stood only on the shared reroute. Net q, which only the group ripped, goes back to
    # its input wiring as well.
    blocking = candidate("y", [wire(TRACK, 2000, 5000)], rips=["q"])
    partner = candidate("z", [wire(TRACK + 960, 2000, 5000)], rips=["q"])
    bystander = candidate("w", [wire(TRACK + 1920, 2000, 5000)])
    kept = {"q": ("y", [wire(TRACK + 480, 1500, 2500)])}
    result = run(rules, state([blocking, partner, bystander], kept_extra=kept,
                              input_extra={"q": [wire(TRACK + 1440, 1500, 2500)]}))
    assert set(result.reverted) == {"y", "z"}
    assert sorted(result.restored) == ["n", "q"]
    assert result.reroute == []


# a kept reroute of another net on the restored track

def test_kept_reroute_on_the_restored_track_is_routed_again(rules):
    # Mutation caught: restore() that checks restored wiring against candidates' metal only.
    owner = candidate("z", [wire(TRACK + 960, 2000, 5000)], rips=["m"])
    kept = {"m": ("z", [wire(TRACK, 2500, 4000)])}
    result = run(rules, state([owner], kept_extra=kept))
    assert result.reroute == ["m"]
    assert result.reverted == []
    assert result.restored == ["n"]
    assert covered(wire(TRACK, 1000, 3000), result.windows)


def test_net_that_a_staying_candidate_still_rips_keeps_its_new_wiring(rules):
    # Mutation caught: restore() that restores every net whose record's owner was reverted.
    staying = candidate("v", [wire(TRACK + 960, 2000, 5000)], rips=["n"])
    result = run(rules, state([staying]))
    assert result.restored == []
    assert result.reverted == [] and result.reroute == []
