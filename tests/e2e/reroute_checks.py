"""Exit 1 unless the reroutes of a run's output behave as the specification's step 5 and its restoring rules ask.

Three cases, on the first candidate of the change list that holds reroute records:
1. its stacks in place but its nets on their input wiring: the router's checker must find markers on those nets;
2. the candidate reverted, its nets back on their input wiring: the restore finds nothing to reroute or revert,
   and the checker passes over the restored nets;
3. its nets routed again with every other net near them guarded: the router must fail on some of them, and
   the candidate must be dropped while the candidates that rip other nets keep theirs.
"""

import argparse
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from pdnaugment import changes, driver, reroute, runfile  # noqa: E402
from pdnaugment.model import Candidate  # noqa: E402
from pdnaugment.snapshot import Snapshot  # noqa: E402


def write(run, snapshot, change_list, keep, path):
    """A change list of the records that keep accepts, with the original header's inputs."""
    head = changes.header(snapshot.dbu, run.odb, driver._lefs_of(run, snapshot), run.path, run.block_budget_mv)
    records = [record for record in change_list.records if keep(record)]
    changes.write(path, head, [dict(record) for record in change_list.via_defs], records)
    return path


def main(run_path, output, work):
    run = runfile.load(run_path)
    output, work = Path(output).resolve(), Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    snapshot = Snapshot.load(output / "work" / "snapshot")
    change_list = changes.read(output / "changes.jsonl")
    rerouted = change_list.shapes("reroute")
    if not rerouted:
        print("reroute_checks: the output holds no reroute record, so nothing can be checked", file=sys.stderr)
        return 2
    owner = rerouted[0]["candidate"]
    nets = [record["net"] for record in rerouted if record["candidate"] == owner]
    log = print
    found = {}

    # 1. stacks in place, nets on their input wiring
    path = write(run, snapshot, change_list, lambda record: not (record["type"] == "reroute" and record["candidate"] == owner),
                 work / "stacked.jsonl")
    stacked = driver._apply(run, path, work / "stacked", log)
    outcome = reroute.route(stacked, [], set(), work / "check_stacked", threads=6, log=log, check=nets)
    found["stacked"] = sorted(outcome.failed)
    print(f"case 1: the checker failed {len(outcome.failed)} of {len(nets)} nets with the stacks in place "
          f"({len(outcome.markers)} markers)")

    # 2. the candidate reverted
    standing = {}
    for record in change_list.records:
        if record["candidate"] != owner and record["type"] == "strap":
            level = snapshot.layer(record["layer"]).level
            standing.setdefault(record["candidate"], []).append((level, *record["box"]))
    chosen = [Candidate(key, "", [], [], rips=[]) for key in standing]
    chosen.append(Candidate(owner, "", [], [], rips=nets))
    wiring = driver.Reroutes(snapshot)
    for record in rerouted:
        if record["candidate"] != owner:
            wiring.kept[record["net"]] = {"owner": record["candidate"], "wiring": record["wiring"], "shapes": [],
                                          "cuts": []}
    started = time.monotonic()
    restoration = reroute.restore([owner], chosen, {net: (entry["owner"], entry["shapes"]) for net, entry in wiring.kept.items()},
                                  {net: wiring.metal_of(net) for net in nets}, standing, snapshot, log=log)
    restored_s = time.monotonic() - started
    path = write(run, snapshot, change_list, lambda record: record["candidate"] != owner, work / "reverted.jsonl")
    reverted = driver._apply(run, path, work / "reverted", log)
    outcome = reroute.route(reverted, [], set(), work / "check_reverted", threads=6, log=log, check=restoration.restored)
    found["reverted"] = sorted(outcome.failed)
    print(f"case 2: {len(restoration.restored)} nets restored, {len(restoration.reroute)} to reroute, "
          f"{len(restoration.reverted)} more reverted in {restored_s:.2f} s; the checker failed "
          f"{len(outcome.failed)} of them")

    # 3. every net near the ripped ones guarded
    plan_folder = work / "guarded"
    others = [Candidate(f"{owner}:{net}", "", [], [], rips=[net]) for net in nets]
    lefs = reroute._lefs(stacked, plan_folder)
    boxes = {}
    for net in nets:
        for entry in snapshot.shapes[snapshot.shapes[:, 0] == snapshot.net_id[net]]:
            boxes.setdefault(net, []).append(entry[2:6].tolist())
    near = set()
    signal = snapshot.shapes[(snapshot.shapes[:, 6] == 0) & (snapshot.shapes[:, 0] >= 0)]
    first = nets[0]
    x0 = min(box[0] for box in boxes[first]) - snapshot.dbu
    y0 = min(box[1] for box in boxes[first]) - snapshot.dbu
    x1 = max(box[2] for box in boxes[first]) + snapshot.dbu
    y1 = max(box[3] for box in boxes[first]) + snapshot.dbu
    hit = (signal[:, 2] < x1) & (signal[:, 4] > x0) & (signal[:, 3] < y1) & (signal[:, 5] > y0)
    near = {snapshot.net_name[net] for net in set(signal[hit, 0].tolist())} - set(nets)
    outcome = reroute.route(stacked, others, near, plan_folder, threads=6, log=log, lefs=lefs, timeout_s=120)
    found["guarded"] = {"failed": sorted(outcome.failed), "dropped": outcome.dropped, "kept": sorted(outcome.wiring)}
    print(f"case 3: {len(near)} nets guarded around {first}; {len(outcome.failed)} nets failed, "
          f"{len(outcome.dropped)} candidates dropped, {len(outcome.wiring)} nets rerouted, {outcome.calls} sessions")
    (work / "reroute_checks.json").write_text(json.dumps(found, indent=1) + "\n")

    bad = []
    if not found["stacked"]:
        bad.append("the checker found no marker on restored wiring under the stacks")
    if found["reverted"] or restoration.reroute or restoration.reverted:
        bad.append("the reverted state was not clean")
    if not outcome.dropped or any(f"{owner}:{net}" in outcome.dropped for net in outcome.wiring):
        bad.append("guarding every neighbour dropped nothing, or dropped a candidate whose net was routed")
    for line in bad:
        print(f"reroute_checks: {line}", file=sys.stderr)
    return 1 if bad else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="reroute_checks.py")
    parser.add_argument("runfile")
    parser.add_argument("output", help="the run's output folder")
    parser.add_argument("work", help="a scratch folder")
    arguments = parser.parse_args()
    sys.exit(main(arguments.runfile, arguments.output, arguments.work))
