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
CANDIDATES = {"detour": "VSS:M7:117:2673-5967:w32:rip", "beside": "VDD:M5:12:787-7313:w24:rip"}

# The planted slowdown: extraction of every round's database gives each node of a planted net 1 pF more, which
# makes its paths the worst of the block, as a long detour would, while the reroute that carries it stands.
PLANT_PF = 1.0

# gcd's clock at 2 ns instead of 310 ps, so that its paths have slack and only those near the worst are guarded.
RELAXED_PERIOD = 2000


def planted(spef, nets):
    """Add PLANT_PF to every capacitance of each named net, and to its total, so that its far pins see it too."""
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
        caps = [" ".join([*line.split()[:-1], f"{float(line.split()[-1]) + PLANT_PF:g}"]) for line in lines]
        total = float(head.group(1)) + PLANT_PF * len(lines)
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
        assert name in found, f"gcd no longer offers {name}"
        coupled = copy.deepcopy(found[name])
        driver._couple(snapshot, [coupled])
        seen["offered"] = coupled
        return [found[name]]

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
                beside = sorted((length, other) for other, length in outcome.beside.get(name, {}).items()
                                if other not in others)
                if beside:
                    plants.append(beside[-1][1])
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
    return {"name": name, "folder": folder, "out": out, "seen": seen, "records": records, "input": def_nets(folder / "input.def"),
            "output": def_nets(out / "augmented.def")}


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
    net = looped["seen"]["offered"].rips[0]
    assert not [record for record in looped["records"] if record.get("candidate") == looped["name"]]
    assert not [record for record in looped["records"] if record["type"] == "reroute" and record["net"] == net]
    assert looped["output"][net] == looped["input"][net]


def check_ended(looped):
    again = [call for call in looped["seen"]["calls"][1:] if looped["name"] in call["chosen"]]
    assert again == [], f"the reverted candidate was chosen again: {again}"
    assert (looped["out"] / "figures.json").is_file()


def test_planted_detour_is_traced_and_reverted_with_its_stack(detour):
    # Mutations caught: tracing that leaves out the reroutes of a worse path's own nets, and a revert that takes
    # the candidate's straps out but keeps its reroute record.
    check_planted(detour)
    check_reverted(detour)


def test_loop_ends_once_the_detour_is_reverted(detour):
    # Mutation caught: a revert that leaves the detoured net unprotected, so that the next round rips it again.
    check_ended(detour)


def test_reroute_beside_a_slowed_net_is_traced_and_reverted(beside):
    # Mutation caught: tracing that leaves out rerouted wires of other nets beside a worse path's nets.
    check_planted(beside)
    check_reverted(beside)
    check_ended(beside)
