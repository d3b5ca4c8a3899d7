import copy
import json
import re
import shutil
from pathlib import Path

import pytest

from conftest import BUILD, gcd_run, openroad_python, write_run
from pdnaugment import candidates, driver, reroute, timing

HERE = Path(__file__).resolve().parent

# Candidates on gcd that rip one signal net each. The M7 strap of the first does not couple to the net it rips,
# which only M1 to M3 carry, and its reroute is planted as a detour that slows that net. The reroute of the second
# runs beside other nets, and is planted as a wire that slows one of them that its strap does not couple to.
CANDIDATES = {"detour": "VDD:M7:113:4023-5697:w32:rip", "beside": "VDD:M5:12:787-7313:w24:rip"}

# The net slowed beside the second reroute: a buffered net whose paths do not pass the port net that the reroute
# carries (the net beside it that the port's own input buffer drives would lead tracing to the reroute's own net).
SLOWED = "net98"

# A strap far from both that couples to no signal net and rips none: it must stand once the culprit is reverted.
BYSTANDER = "VDD:M7:66:2403-3537:w160"

# The planted slowdown: extraction of every round's database gives a planted net 100 fF more, spread over its
# nodes, which makes its paths the worst of the block, as a long detour would, while the reroute that carries it
# stands.
PLANT_PF = 0.1

# gcd's clock at 2 ns instead of 310 ps, so that its paths have slack and only those near the worst are guarded.
RELAXED_PERIOD = 2000


def planted(spef, nets):
    """Add PLANT_PF to each named net, spread over all its capacitances, so that its far pins see it too."""
    text = Path(spef).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    index = {name: key for key, name in names.items()}
    for net in nets:
        key = re.escape(index.get(net, net))
        head = re.search(rf"^\*D_NET {key} (\S+)$", text, re.M)
        assert head, f"no {net} in {spef}"
        start = text.index("*CAP\n", head.end()) + len("*CAP\n")
        end = text.index("*RES", start)
        lines = text[start:end].splitlines()
        share = PLANT_PF / len(lines)
        caps = [" ".join([*line.split()[:-1], f"{float(line.split()[-1]) + share:g}"]) for line in lines]
        total = float(head.group(1)) + PLANT_PF
        text = text[:head.start(1)] + f"{total:g}" + text[head.end(1):start] + "\n".join(caps) + "\n" + text[end:]
    Path(spef).write_text(text)


def def_nets(path):
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S).group(1)
    return {entry.split()[0]: " ".join(entry.split()) for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]}


def loop(gcd, plant):
    """Run the whole method on gcd with only the plant's candidate offered and its reroute planted as plant
    ("detour" or "beside"); returns what the run wrote and what it was seen to do."""
    name = CANDIDATES[plant]
    folder = BUILD / "unit" / "test_reroute_loop" / plant
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    data = gcd_run(gcd, folder)
    data["limits"]["rounds"] = 3
    data["limits"]["benefit_floor_mv"] = 0.001
    runfile = write_run(folder, data)
    sdc = folder / "inputs" / "gcd.sdc"
    text = sdc.read_text()
    assert "set clk_period 310" in text
    sdc.write_text(text.replace("set clk_period 310", f"set clk_period {RELAXED_PERIOD}"))
    odb = folder / "inputs" / "6_final.odb"
    openroad_python(HERE / "write_def.py", odb, folder / "input.def")
    seen = {"offered": None, "calls": [], "plants": [], "extracted": []}
    generate = candidates.generate
    route = reroute.route
    extract = timing.extract

    def offer(snapshot, *arguments, **options):
        found = {candidate.id: candidate for candidate in generate(snapshot, *arguments, **options)}
        assert name in found and BYSTANDER in found, f"gcd no longer offers {name} and {BYSTANDER}"
        coupled = copy.deepcopy([found[name], found[BYSTANDER]])
        driver._couple(snapshot, coupled)
        assert not coupled[1].neighbours and not coupled[1].rips, f"{BYSTANDER} now couples to {coupled[1].neighbours}"
        seen["offered"] = coupled[0]
        return [found[name], found[BYSTANDER]]

    def routed(odb_path, chosen, guarded, out, **options):
        outcome = route(odb_path, chosen, guarded, out, **options)
        ids = [candidate.id for candidate in chosen]
        seen["calls"].append({"chosen": ids, "wiring": sorted(outcome.wiring), "guarded": sorted(guarded)})
        net, plants = seen["offered"].rips[0], []
        if name in ids and net in outcome.wiring:
            if plant == "detour":
                plants.append(net)
            else:
                others = {net} | set(seen["offered"].neighbours)
                beside = [other for other in outcome.beside.get(name, {}) if other not in others]
                if SLOWED in beside:
                    plants.append(SLOWED)
        seen["plants"].append(plants)
        return outcome

    def extracted(database, *arguments, **options):
        spef = extract(database, *arguments, **options)
        if Path(database).resolve() != odb.resolve() and seen["plants"] and seen["plants"][-1]:
            planted(spef, seen["plants"][-1])
            seen["extracted"].append((str(database), list(seen["plants"][-1])))
        return spef

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(candidates, "generate", offer)
        patch.setattr(reroute, "route", routed)
        patch.setattr(timing, "extract", extracted)
        patch.setattr(driver, "CORES", 2)
        driver.run(runfile)

    out = folder / "out"
    records = [json.loads(line) for line in (out / "changes.jsonl").read_text().splitlines()]
    return {"name": name, "folder": folder, "out": out, "seen": seen, "records": records,
            "input": def_nets(folder / "input.def"), "output": def_nets(out / "augmented.def")}


@pytest.fixture(scope="module")
def detour(gcd, gcd_snapshot):
    return loop(gcd, "detour")


@pytest.fixture(scope="module")
def beside(gcd, gcd_snapshot):
    return loop(gcd, "beside")


def check_planted(looped):
    seen = looped["seen"]
    assert seen["calls"] and seen["calls"][0]["chosen"] == [looped["name"]], f"the first round chose {seen['calls'][:1]}"
    assert seen["plants"][0], "nothing to plant: the reroute did not stand, or runs beside no other net"
    assert seen["extracted"], "no round's extraction carried the plant"


def check_reverted(looped):
    assert [record for record in looped["records"] if record.get("candidate") == BYSTANDER], \
        f"{BYSTANDER} did not stand: the state after the revert was not accepted"
    net = looped["seen"]["offered"].rips[0]
    assert not [record for record in looped["records"] if record.get("candidate") == looped["name"]]
    assert not [record for record in looped["records"] if record["type"] == "reroute" and record["net"] == net]
    assert looped["output"][net] == looped["input"][net]


def check_ended(looped):
    again = [call for call in looped["seen"]["calls"][1:] if looped["name"] in call["chosen"]]
    assert again == [], f"the reverted candidate was chosen again: {again}"
    assert (looped["out"] / "figures.json").is_file()


def test_planted_detour_is_traced_and_reverted_with_its_stack(detour):
    # Mutations caught: tracing that leaves out the reroutes of a worse path's own nets (nothing is traced then,
    # and the run ends on the input), and a revert that neither removes the candidate nor guards the traced nets.
    check_planted(detour)
    check_reverted(detour)


def test_loop_ends_once_the_detour_is_reverted(detour):
    # Mutation caught: a revert that neither removes the candidate nor guards the traced nets, so that the next
    # round rips the detoured net again.
    check_ended(detour)


def test_reroute_beside_a_slowed_net_is_traced_and_reverted(beside):
    # Mutations caught: tracing that leaves out rerouted wires of other nets beside a worse path's nets, a revert
    # that keeps the reverted candidate's reroute standing, and a driver that gives the router no guarded nets.
    check_planted(beside)
    check_reverted(beside)
    assert (beside["out"] / "figures.json").is_file()


def test_slowed_net_is_guarded_in_later_reroute_sessions(beside):
    # Mutation caught: a driver that gives the router no guarded nets. Dropping only the guard of the traced nets
    # is not caught on this case.
    slowed = beside["seen"]["plants"][0][0]
    later = [call for call in beside["seen"]["calls"][1:] if call["chosen"]]
    assert all(slowed in call["guarded"] for call in later), f"{slowed} not guarded in {later}"
