"""Proof states of the groups of cells still over the block budget, each written as its own database."""

import argparse
import dataclasses
import importlib.util
import json
import re
import shutil
import sys
import time
from pathlib import Path

from . import candidates as candidate_rules
from . import changes, session
from . import odb as children
from .hotspots import cut_words
from .runfile import InputError

INDEX = "proofs.json"
FOLDER = "proofs"
TRADES = 1


def unfixable_limit(standard_cells):
    """The specification's count of unfixable cells: at most five, and at most 0.01% of the standard cells."""
    return min(5, int(standard_cells) // 10000)


def _reroute_module():
    # The reroute step stands in its own module; until it exists, stacks that rip a signal net stay out of
    # every written proof state.
    if importlib.util.find_spec(f"{__package__}.reroute") is None:
        return None
    from . import reroute
    return reroute


def prove(model, selection, extra, reference, causes):
    """Prove every group of standard cells over the block budget in the selection's current state, as the judge's
    solver builds it, and explain each trade-off (hotspots.Proof, worst first).

    extra are the candidates whose stacks rip signal nets and so never reached the selection; they take part in
    the proofs once spaced, kept inside their straps and coupled as the driver does for the others. reference is
    the input's timing, for the slack of the guarded nets, and causes holds, for each re-timing revert in order,
    the figures of the round whose timing caused it (a round of the method or of the trial), for its losses.
    """
    snapshot = model.snapshot
    # candidates that the selection already holds were prepared with it
    extra = [candidate for candidate in extra if candidate.id not in selection.candidates]
    prepared = _prepare(snapshot, extra) if selection.solution.over(selection.settings.budget_v).any() else []
    proofs = selection.prove(extra=prepared, pairs=lambda found: candidate_rules.conflicts(snapshot, found), fix=False,
                             exact=True)
    _explain(proofs, snapshot, reference, causes)
    return proofs


def build(run, model, selection, final_ids, extra, reference, causes, log):
    """Prove every group of standard cells over the block budget in the output and write the worst proof states.

    final_ids are the candidates of the output. When they are not the selection's state (no round kept its
    timing, so the output is the input), the selection's candidates are reverted first. extra, reference and
    causes are as prove takes them. The proof states of the unfixable groups, worst first, are written as
    proofs/NAME/changes.jsonl and augmented.odb in the run folder, as many as the specification's count of
    unfixable cells plus one, and proofs.json indexes every proof. Returns the proofs (hotspots.Proof).
    """
    started = time.monotonic()
    snapshot = model.snapshot
    folder = run.output / FOLDER
    if folder.exists():
        shutil.rmtree(folder)
    if set(final_ids) != set(selection.chosen):
        if final_ids:
            raise session.SessionError("the output's candidates are not the selection's state, so no proof can be built")
        if selection.chosen:
            selection.remove(list(selection.chosen), "timing")
    proofs = prove(model, selection, extra, reference, causes)

    standard = int(model.standard.sum())
    limit = unfixable_limit(standard)
    written = [proof for proof in proofs if proof.verdict == "unfixable"][:limit + 1]
    for number, proof in enumerate(written, 1):
        proof.name = f"proof{number}"

    # The worst trade-off is written too, so that the judge shows what its refused metal costs in timing.
    trades = [proof for proof in proofs if proof.verdict == "timing"][:TRADES]
    for number, proof in enumerate(trades, 1):
        proof.name = f"trade{number}"
    _write_all(run, snapshot, selection, written + trades, folder, _reroute_module(), log)
    index = {"budget_mv": run.block_budget_mv, "standard_cells": standard, "unfixable_limit": limit,
             "reroutes": _reroute_module() is not None, "ripped_nets_bound": run.limits["proof_ripped_nets"],
             "proofs": [_entry(proof, model.names) for proof in proofs]}
    (run.output / INDEX).write_text(json.dumps(index, indent=1) + "\n")
    log(f"{len(proofs)} proofs, {len(written) + len(trades)} proof states written for the judge, in "
        f"{time.monotonic() - started:.0f} s")
    return proofs


def _prepare(snapshot, extra):
    """The extra candidates as the driver prepares its own: stacks too close to their own cuts or with pads past
    their straps dropped, and the coupling to signal nets counted."""
    if not extra:
        return []
    from .driver import _couple, _own_cuts_apart, _pads_inside

    spaced = [_own_cuts_apart(candidate) for candidate in extra]
    kept = [candidate for candidate in (one and _pads_inside(one) for one in spaced) if candidate is not None]
    _couple(snapshot, kept)
    return kept


def _explain(proofs, snapshot, reference, causes):
    """Fill each trade-off's slack from the input's timing and each revert's loss from the figures of the round
    that caused it."""
    from .driver import _slack

    slack = _slack(reference) if reference else {}
    protected = {net["name"] for net in snapshot.nets if net.get("protected") or net["type"] == "CLOCK"}
    for proof in proofs:
        for entry in proof.trade:
            entry.clock = entry.net in protected
            entry.slack_ns = slack.get(entry.net)
        proof.losses = [_loss(causes[number]) for number in proof.reverts if number < len(causes)]


def _loss(entry):
    round_ = f"trial round {entry['round']}" if entry.get("trial") else f"round {entry['round']}"
    parts = []
    for mode, corner, figure, before, after, worse in entry.get("worse_figures", []):
        if not worse:
            continue
        if figure.endswith("_ns"):
            name = figure[:-3].replace("_", " ")
            parts.append(f"{name} in {mode} at the {corner} corner went from {1e3 * before:.1f} to {1e3 * after:.1f} ps")
        else:
            parts.append(f"{figure.replace('_', ' ')} in {mode} at the {corner} corner went from {before} to {after}")
    if not parts:
        return f"{round_} found {entry.get('worse_endpoints', 0)} worse endpoints"
    return f"in {round_}, " + " and ".join(parts)


def routed_part(ripping, bound):
    """The ripping candidates, in the proof state's order, whose nets together stay within bound ripped nets, and
    the others: (routed, beyond). A candidate whose nets the earlier ones already rip adds none."""
    nets, routed, beyond = set(), [], []
    for candidate in ripping:
        more = set(candidate.rips) - nets
        if len(nets) + len(more) <= bound:
            nets |= more
            routed.append(candidate)
        else:
            beyond.append(candidate)
    return routed, beyond


def _write_all(run, snapshot, selection, proofs, folder, reroute, log):
    """Write each proof's state into folder/NAME, in order, the reroutes of all of them together ripping at most
    [limits] proof_ripped_nets nets. The parts of one group share its state, which is routed once and copied for the
    others."""
    done, left = {}, run.limits["proof_ripped_nets"]
    for proof in proofs:
        first = done.get(tuple(proof.state))
        if first is None:
            left -= _write(run, snapshot, selection, proof, folder / proof.name, reroute, log, left)
            done[tuple(proof.state)] = proof
            continue
        (folder / proof.name).mkdir(parents=True, exist_ok=True)
        for name in ("changes.jsonl", "augmented.odb", "augmented.def"):
            shutil.copyfile(folder / first.name / name, folder / proof.name / name)
        proof.database = str(Path(FOLDER) / proof.name / "augmented.odb")
        proof.left_out, proof.cut = first.left_out, first.cut
        if proof.left_out:
            left = {*first.cut["beyond_bound"], *first.cut["reroute_failed"], *first.cut.get("time_out", [])}
            proof.written_v = selection.worst_with([key for key in proof.state if key not in left], proof.instances)
        log(f"proof state {proof.name} of proof {proof.group}: the state of {first.name}, copied")


def _write(run, snapshot, selection, proof, folder, reroute, log, left):
    """The output's change list with the proof state's candidates after it, applied to the input, its reroutes
    ripping at most left nets; returns the nets ripped.

    Each ripped net costs a router session, and the nets of one hot spot are routed in turns, so the reroutes are
    bounded and the router call takes at most two sessions a net. A router call that stops on a second time-out
    leaves all of its candidates out of the state, which is then incomplete, while the output stands."""
    from .driver import CORES

    folder.mkdir(parents=True, exist_ok=True)
    output = changes.read(run.output / "changes.jsonl")
    added = [selection.candidates[key] for key in proof.state]
    plain = [candidate for candidate in added if not candidate.rips]
    ripping = [candidate for candidate in added if candidate.rips]
    routing, beyond = routed_part(ripping, left)
    nets = {net for candidate in routing for net in candidate.rips}
    path = folder / "changes.jsonl"
    kept, outcome, timed_out = [], None, []
    if routing and reroute is not None:
        _write_list(path, output, plain)
        staged = _apply(run, path, folder / "before_reroute", log)
        # The slack guard is no rule of the proof, but protected nets are never ripped, and the output's own
        # reroutes stand in every session.
        protected = {net["name"] for net in snapshot.nets if net.get("protected") or net["type"] == "CLOCK"}
        standing = {record["net"]: record["wiring"] for record in output.shapes("reroute")}
        try:
            outcome = reroute.route(staged, routing, protected, folder / "reroute", log=log, keep=standing,
                                    threads=CORES, max_calls=1 + 2 * len(nets))
        except reroute.RerouteTimeout as error:
            timed_out = [candidate.id for candidate in routing]
            log(f"proof state {proof.name} of proof {proof.group}: {error}, so its {len(routing)} candidates that "
                f"rip nets are left out")
        else:
            dropped = set(outcome.dropped)
            kept = [candidate for candidate in routing if candidate.id not in dropped]
    _write_list(path, output, plain + kept, outcome)
    _apply(run, path, folder, log)
    proof.database = str(Path(FOLDER) / folder.name / "augmented.odb")
    routed = {candidate.id for candidate in kept}
    failed = [candidate.id for candidate in routing if candidate.id not in routed and candidate.id not in timed_out]
    proof.left_out = len(ripping) - len(kept)
    if ripping:
        proof.cut = {"ripped_nets_bound": run.limits["proof_ripped_nets"], "ripped_nets_left": left,
                     "routed_nets": len({net for one in kept for net in one.rips}),
                     "beyond_bound": [candidate.id for candidate in beyond], "reroute_failed": failed}
        if timed_out:
            proof.cut["time_out"] = timed_out
    if proof.left_out:
        proof.written_v = selection.worst_with([candidate.id for candidate in plain + kept], proof.instances)
    cut = (f" ({len(beyond)} beyond the {left} ripped nets left to it, {len(failed)} whose reroutes failed"
           + (f", {len(timed_out)} whose router call timed out twice)" if timed_out else ")"))
    log(f"proof state {proof.name} of proof {proof.group}: {len(added) - proof.left_out} of its {len(added)} "
        f"candidates added to the output, {proof.left_out} left out" + (cut if proof.left_out else ""))
    return len(nets) if reroute is not None else 0


def _write_list(path, output, added, outcome=None):
    known = [record["name"] for record in output.via_defs]
    first = max((record["id"] for record in output.records if "id" in record), default=0) + 1
    via_defs, records = changes.candidate_records(added, first, known)
    if outcome is not None:
        records = _with_reroutes(records, outcome)
        known += [record["name"] for record in via_defs]
        via_defs += [{key: record[key] for key in changes.FIELDS["via_def"]} for record in outcome.via_defs
                     if record["name"] not in known]
    changes.write(path, output.header, [*output.via_defs, *via_defs], [*output.records, *records])


def _with_reroutes(records, outcome):
    """The records with each rerouted net's wiring right after the records of the candidate that ripped it."""
    by_candidate = {}
    for net, wiring in outcome.wiring.items():
        by_candidate.setdefault(outcome.owner[net], []).append(
            {"type": "reroute", "net": net, "candidate": outcome.owner[net], "wiring": wiring})
    result = []
    for number, record in enumerate(records):
        result.append(record)
        last = number + 1 == len(records) or records[number + 1]["candidate"] != record["candidate"]
        if last:
            result += by_candidate.pop(record["candidate"], [])
    return result


def _apply(run, change_path, folder, log):
    folder.mkdir(parents=True, exist_ok=True)
    code = children.run("apply", run.odb, change_path, folder, "--run", run.path, log=folder / "apply.log")
    text = (folder / "apply.log").read_text(errors="replace")
    if refused := re.search(r"pdnaugment: error: (.*)", text):
        raise InputError(refused[1])
    if code != 0:
        raise session.SessionError(f"applying {change_path} failed (exit {code}); see {folder / 'apply.log'}")
    return folder / "augmented.odb"


def _entry(proof, names):
    entry = {"name": proof.name or None, "group": proof.group, "verdict": proof.verdict, "scenario": proof.scenario,
             "worst_instance": str(names[int(proof.instances[0])]),
             "model_mv": {"output": round(1e3 * proof.before_v, 3), "proof": round(1e3 * proof.proof_v, 3),
                          "allowed": round(1e3 * proof.allowed_v, 3),
                          "written": None if proof.written_v is None else round(1e3 * proof.written_v, 3)},
             "candidates": {"total": proof.path, **proof.kinds, "ripping": proof.ripping},
             "database": proof.database or None,
             "changes": str(Path(proof.database).with_name("changes.jsonl")) if proof.database else None,
             "left_out": proof.left_out, "cut": proof.cut,
             "complete": bool(proof.database) and proof.left_out == 0,
             "trade": [dataclasses.asdict(entry) for entry in proof.trade], "losses": list(proof.losses),
             "cells": [{"instance": str(names[int(index)]), "output_mv": round(1e3 * float(before), 3),
                        "proof_mv": round(1e3 * float(after), 3)}
                       for index, before, after in zip(proof.instances, proof.cell_before_v, proof.cell_proof_v)]}
    if proof.database and proof.left_out:
        entry["note"] = (f"the database lacks {cut_words(proof)}, so its judged figures do not prove a cell "
                         f"unfixable")
    return entry


def load(path):
    """The proof index (proofs.json) of a run folder or file; raises InputError when it cannot be read."""
    path = Path(path)
    if path.is_dir():
        path = path / INDEX
    try:
        index = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"cannot read the proof index {path}: {error}") from None
    if not isinstance(index.get("proofs"), list):
        raise InputError(f"{path} holds no list of proofs")
    return index


def main(argv=None):
    parser = argparse.ArgumentParser(prog="proofs", description="The proof states that a run wrote for the judge.")
    parser.add_argument("command", choices=["names"])
    parser.add_argument("index", help="proofs.json or its run folder")
    parser.add_argument("--verdict", choices=["unfixable", "timing"], help="only the states of proofs with this verdict")
    arguments = parser.parse_args(argv)
    try:
        index = load(arguments.index)
    except InputError as error:
        print(f"proofs: error: {error}", file=sys.stderr)
        return 2
    for proof in index["proofs"]:
        if proof.get("database") and arguments.verdict in (None, proof["verdict"]):
            print(proof["name"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
