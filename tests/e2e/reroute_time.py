"""Time the router sessions of a reroute on a routed block, from window DEFs and from the whole DEF.

python3 tests/e2e/reroute_time.py DATABASE.odb FOLDER [--count 12] [--seed 1] [--jobs 4] [--nets NET ...]
[--lef FILE ...] [--stacks X0 Y0 X1 Y1] [--window-only]

The nets are ripped as if by candidates with no metal of their own and routed by pdnaugment.reroute.route, each
in its window session, jobs side by side. With --stacks, the tool's own candidates in that region (um) are
generated instead, the first of them by id that rip count nets and fit together are applied to a copy of the
database, as a round applies its chosen metal, and their nets are routed around the stacks. Each routing session then runs again on the database's whole DEF, as
sessions ran before windows were cut. The script prints both times of each session and writes them to
FOLDER/times.json, and exits 1 if a session's wiring, markers or held nets differ between the two. With
--window-only, the sessions are not run again on the whole DEF.
"""

import argparse
import json
import random
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from pdnaugment import candidates, changes, reroute  # noqa: E402
from pdnaugment import odb as children  # noqa: E402
from pdnaugment.model import Candidate  # noqa: E402
from pdnaugment.odb import window  # noqa: E402
from pdnaugment.snapshot import Snapshot  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def spans(die, smallest_um, largest_um):
    """Signal nets of two to four cell pins whose wiring spans smallest_um to largest_um, by name."""
    dbu = 1000
    found = []
    for name, connections, properties, wiring in die.nets:
        if not wiring or "CLOCK" in properties or not 2 <= len(connections) <= 4 or any(
                component == "PIN" for component, _ in connections):
            continue
        xs, ys = [], []
        for x, y in POINT.findall(wiring):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
        span = max(max(xs) - min(xs), max(ys) - min(ys)) / dbu
        if smallest_um <= span <= largest_um:
            found.append(name)
    return sorted(found)


def stacked(database, folder, region_um, count):
    """A round's database: the first candidates by id in region_um that rip count nets, each net once, and fit
    together, applied to a copy of database. Returns its path and the candidates."""
    if children.run("export", database, folder / "snapshot", log=folder / "export.log") != 0:
        raise SystemExit(f"reroute_time: the export of {database} failed; see {folder / 'export.log'}")
    snapshot = Snapshot.load(folder / "snapshot")
    region = tuple(int(value * snapshot.dbu) for value in region_um)
    found = candidates.generate(snapshot, region=region)
    claims, chosen, ripped = candidates.Claims(snapshot), [], set()
    for candidate in sorted((each for each in found if each.rips), key=lambda each: each.id):
        if not set(candidate.rips) & ripped and claims.fits(candidate):
            claims.take(candidate)
            chosen.append(candidate)
            ripped.update(candidate.rips)
            if len(ripped) >= count:
                break
    names = [snapshot.info["tech"], *snapshot.info["libs"]]
    lefs = changes.find_lefs(names, changes.default_lef_folders(database))
    via_defs, records = changes.candidate_records(chosen)
    path = changes.write(folder / "round.jsonl", changes.header(snapshot.dbu, database, lefs), via_defs, records)
    if children.run("apply", database, path, folder / "round", log=folder / "apply.log") != 0:
        raise SystemExit(f"reroute_time: applying the stacks failed; see {folder / 'apply.log'}")
    return folder / "round" / "augmented.odb", chosen


def rerun(where, def_path):
    """Run a routing session again on def_path; returns its result and wall time."""
    settings = json.loads((where / "settings.json").read_text())
    again = where.parent / f"{where.name}_whole"
    if again.exists():
        shutil.rmtree(again)
    again.mkdir()
    settings.update({"def": str(def_path), "folder": str(again), "out": str(again / "result.json"),
                     "log": str(again / "session.log")})
    (again / "settings.json").write_text(json.dumps(settings))
    started = time.monotonic()
    code, fault = reroute._run(again, 1800, 1)
    wall = round(time.monotonic() - started, 1)
    if fault or not (again / "result.json").is_file():
        return {"status": "crash", "error": str(fault or code)}, wall
    return json.loads((again / "result.json").read_text()), wall


def differences(first, second):
    found = [key for key in ("status", "held", "obstructions", "markers") if first.get(key) != second.get(key)]
    for net in sorted(set(first.get("nets", {})) | set(second.get("nets", {}))):
        if first.get("nets", {}).get(net) != second.get("nets", {}).get(net):
            found.append(f"wiring of {net}")
    return found


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--nets", nargs="*")
    parser.add_argument("--lef", nargs="*", help="the LEF files, technology first, when the database names none")
    parser.add_argument("--stacks", nargs=4, type=float)
    parser.add_argument("--window-only", action="store_true")
    options = parser.parse_args(argv)
    database = Path(options.database).resolve()
    folder = Path(options.folder).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    lefs = options.lef or reroute._lefs(database, folder)
    nets = options.nets
    if options.stacks:
        database, chosen = stacked(database, folder, options.stacks, options.count)
        nets = sorted({net for candidate in chosen for net in candidate.rips})
        print(f"{len(chosen)} candidates applied, ripping {len(nets)} nets")
    elif not nets:
        indexed = time.monotonic()
        die = window.Die(database.with_suffix(".def"), lefs)
        print(f"indexed {database.with_suffix('.def').name} in {time.monotonic() - indexed:.1f} s: "
              f"{len(die.components)} cells, {len(die.nets)} nets")
        short, long = spans(die, 2.0, 10.0), spans(die, 10.0, 40.0)
        pick = random.Random(options.seed)
        nets = pick.sample(short, options.count - options.count // 4) + pick.sample(long, options.count // 4)

    if not options.stacks:
        chosen = [Candidate(id=f"rip{number}", net="VDD", straps=[], vias=[], rips=[net]) for number, net in enumerate(nets)]
    outcome = reroute.route(database, chosen, set(), folder / "route", threads=options.jobs, lefs=lefs, log=print)
    sessions = [each for each in outcome.sessions if each["session"].startswith("route") and each.get("status") == "ok"]

    def again(each):
        return rerun(folder / "route" / each["session"], database.with_suffix(".def"))

    if options.window_only:
        wholes = [({}, None) for _ in sessions]
    else:
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            wholes = list(pool.map(again, sessions))
    rows, differ = [], []
    for each, (whole, wall) in zip(sessions, wholes):
        cut = json.loads((folder / "route" / each["session"] / "result.json").read_text())
        found = differences(cut, whole) if whole else []
        if found:
            differ.append((each["session"], found))
        rows.append({"session": each["session"], "nets": each["nets"], "window_cells": each["window"]["cells"],
                     "held": cut.get("held"), "window_s": cut.get("seconds"), "whole_s": whole.get("seconds"),
                     "window_read_s": cut.get("read_s"), "whole_read_s": whole.get("read_s"),
                     "window_route_s": cut.get("route_s"), "whole_route_s": whole.get("route_s"),
                     "window_wall_s": each["wall_s"], "whole_wall_s": wall, "same": not found if whole else None})
    plan = next(each for each in outcome.sessions if each["session"].startswith("plan"))
    figures = {"database": str(database), "nets": nets, "failed": outcome.failed, "candidates": [each.id for each in chosen], "plan_s": plan["wall_s"],
               "index_s": outcome.index_s, "call_s": outcome.seconds, "jobs": options.jobs, "sessions": rows}
    (folder / "times.json").write_text(json.dumps(figures, indent=1))

    threads = sorted({each.get("threads") for each in outcome.sessions if each["session"].startswith("route")})
    print(f"router call: {len(nets)} nets, {outcome.calls} sessions on {threads} threads in {outcome.seconds:.1f} s (plan "
          f"{plan['wall_s']:.1f} s, DEF indexed in {outcome.index_s:.1f} s beside it), {len(outcome.failed)} failed")
    print("| session | net | cells in window | held nets | window s | whole DEF s | read, window | read, whole | same |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for row in rows:
        print(f"| {row['session']} | {', '.join(row['nets'])} | {row['window_cells']} | {row['held']} | "
              f"{row['window_s']} | {row['whole_s']} | {row['window_read_s']} | {row['whole_read_s']} | "
              f"{ {True: 'yes', False: 'no', None: 'not run'}[row['same']] } |")
    for session, found in differ:
        print(f"reroute_time: {session} differs from the whole DEF in {', '.join(found)}", file=sys.stderr)
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
