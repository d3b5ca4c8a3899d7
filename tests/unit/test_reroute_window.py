import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

from conftest import BUILD, CELL_LEF, TECH_LEF, openroad_python
from pdnaugment import reroute
from pdnaugment.model import Candidate
from pdnaugment.odb import window

HERE = Path(__file__).resolve().parent
FOLDER = BUILD / "unit" / "test_reroute_window"
LEFS = [str(TECH_LEF), str(CELL_LEF)]


def tiled(gcd, columns, rows):
    """A die of columns x rows copies of gcd's routed DEF, with its database beside it."""
    folder = FOLDER / f"tiled{columns}x{rows}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    path = folder / "tiled.def"
    completed = subprocess.run([sys.executable, str(HERE / "tile_def.py"), str(gcd["def"]), str(columns), str(rows),
                                str(path)], capture_output=True, text=True)
    assert completed.returncode == 0, completed.stderr
    completed = openroad_python(HERE / "read_def.py", path, path.with_suffix(".odb"), *LEFS, timeout=600)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return path.with_suffix(".odb")


def short_nets(def_path, count):
    """The first count two-pin signal nets of the block, by name, with the least wiring."""
    die = window.Die(def_path, LEFS)
    found = sorted((wiring.count("NEW"), name) for name, connections, _, wiring in die.nets
                   if len(connections) == 2 and all(pin != "PIN" for pin, _ in connections) and "clk" not in name)
    return [name for _, name in found[:count]]


def rerun(where, def_path, name):
    """Run a routing session again from its settings on another DEF; returns its result and wall time."""
    settings = json.loads((Path(where) / "settings.json").read_text())
    again = Path(where).parent / f"{Path(where).name}_{name}"
    if again.exists():
        shutil.rmtree(again)
    again.mkdir()
    settings.update({"def": str(def_path), "folder": str(again), "out": str(again / "result.json"),
                     "log": str(again / "session.log")})
    (again / "settings.json").write_text(json.dumps(settings))
    started = time.monotonic()
    code, fault = reroute._run(again, 600, 1)
    wall = time.monotonic() - started
    assert code == 0 and fault is None and (again / "result.json").is_file(), f"the session in {again} failed: {fault or code}"
    return json.loads((again / "result.json").read_text()), wall


def differences(first, second):
    found = [key for key in ("status", "held", "obstructions", "markers") if first.get(key) != second.get(key)]
    for net in sorted(set(first.get("nets", {})) | set(second.get("nets", {}))):
        if first.get("nets", {}).get(net) != second.get("nets", {}).get(net):
            found.append(f"wiring of {net}")
    return found


def route_and_compare(odb, nets, folder):
    """Route nets on the tiled die in window sessions, then run each session again on the whole DEF.
    Returns the outcome and, for each routing session, its result and times from both DEFs."""
    if folder.exists():
        shutil.rmtree(folder)
    chosen = [Candidate(id=f"rip{number}", net="VDD", straps=[], vias=[], rips=[net]) for number, net in enumerate(nets)]
    outcome = reroute.route(odb, chosen, set(), folder, threads=2, lefs=LEFS)
    assert outcome.failed == {}, outcome.failed
    assert sorted(outcome.wiring) == sorted(nets)
    rows = []
    for each in outcome.sessions:
        if not each["session"].startswith("route"):
            continue
        where = folder / each["session"]
        cut = json.loads((where / "result.json").read_text())
        whole, wall = rerun(where, odb.with_suffix(".def"), "whole")
        rows.append({"session": each["session"], "nets": each["nets"], "window": cut, "whole": whole,
                     "window_s": cut["seconds"], "whole_s": whole["seconds"], "window_wall_s": each["wall_s"],
                     "whole_wall_s": round(wall, 1), "window_read_s": cut["read_s"], "whole_read_s": whole["read_s"],
                     "window_cells": each["window"]["cells"]})
    return outcome, rows


def test_window_sessions_on_a_tiled_die_route_as_the_whole_die(gcd):
    # Three by three copies of gcd, so that a window holds a small part of the die. The nets of the middle copy
    # are routed from window DEFs and again from the whole DEF, with the same wiring, markers and held nets.
    odb = tiled(gcd, 3, 3)
    nets = ["t1_1_" + name for name in short_nets(gcd["def"], 4)]
    outcome, rows = route_and_compare(odb, nets, FOLDER / "tiled3x3" / "route")
    assert len(rows) == len(nets)
    for row in rows:
        assert differences(row["window"], row["whole"]) == [], row["session"]
        assert row["whole"]["cropped"][0] > 4 * row["window"]["cropped"][0], "the window DEF held most of the die"


@pytest.mark.slow
def test_window_session_is_several_times_faster_on_a_large_die(gcd):
    # 16 x 16 copies of gcd, 177,664 cells in a 138 um die. Six nets in copies far apart are routed in window
    # sessions, and each session runs again on the whole DEF; both times go to times.json.
    odb = tiled(gcd, 16, 16)
    base = short_nets(gcd["def"], 1)[0]
    nets = [f"t{column}_{row}_{base}" for column, row in ((2, 2), (5, 11), (8, 8), (12, 3), (13, 13), (9, 14))]
    started = time.monotonic()
    outcome, rows = route_and_compare(odb, nets, FOLDER / "tiled16x16" / "route")
    for row in rows:
        assert differences(row["window"], row["whole"]) == [], row["session"]
    # in-session times, from the start of the script to its result; the wall times add OpenROAD's start
    window_s = round(sum(row["window_s"] for row in rows), 1)
    whole_s = round(sum(row["whole_s"] for row in rows), 1)
    plan = next(each for each in outcome.sessions if each["session"].startswith("plan"))
    figures = {"cells": 177664, "nets": nets, "plan_s": plan["wall_s"], "index_s": outcome.index_s,
               "call_s": outcome.seconds, "window_s": window_s, "whole_s": whole_s,
               "window_wall_s": round(sum(row["window_wall_s"] for row in rows), 1),
               "whole_wall_s": round(sum(row["whole_wall_s"] for row in rows), 1),
               "sessions": [{key: value for key, value in row.items() if key not in ("window", "whole")} for row in rows],
               "test_s": round(time.monotonic() - started, 1)}
    (FOLDER / "tiled16x16" / "times.json").write_text(json.dumps(figures, indent=1))
    print(json.dumps(figures, indent=1))
    assert whole_s > 3 * window_s, f"window sessions {window_s:.1f} s, whole-die sessions {whole_s:.1f} s"
