"""Hot spots that remain after selection, each with one main reason and its evidence."""

import csv
from dataclasses import dataclass, field

import numpy as np
from scipy.spatial import cKDTree

from .network import _RectIndex, _components

REASONS = ("feed", "no_track", "keep_out", "protected", "timing", "landing", "rail")
REFUSED = ("timing", "landing", "protected", "keep_out", "no_track")


@dataclass
class Refusal:
    """One fact from the driver about metal that could not be added, for the hot-spot reasons.

    reason is one of no_track (no free track of an allowed layer in the box), keep_out (the box is under a
    macro halo or its pin layers), protected (free tracks, but beside clock or dont-touch nets), timing (a
    candidate refused under the timing guard or reverted after re-timing) and landing (a via stack could not
    land, and no reroute was allowed or it failed). box is the region it concerns, in database units: a
    refused candidate's region or the stretch of track that was searched. layer is the routing layer name
    ("" for every layer), candidate the refused candidate's id where there was one, nets the signal nets
    involved, count how many candidates or track runs the record stands for, and note a short free text.
    """

    reason: str
    box: tuple
    layer: str = ""
    candidate: str = ""
    nets: tuple = ()
    count: int = 1
    note: str = ""

    def __post_init__(self):
        if self.reason not in REFUSED:
            raise ValueError(f"refusal reason {self.reason} is not one of {', '.join(REFUSED)}")


KINDS = ("free", "reroute", "guard", "coupling", "reverted")
VERDICTS = ("unfixable", "timing", "fixed", "fixable", "unproved")


@dataclass
class Trade:
    """A guarded net beside metal that a proof state holds although it was refused for slack.

    slack_ns is the net's worst setup slack (None where unknown) and clock marks a clock or protected net.
    added_um is the coupled length that the refused metal would add beside it (a crossing counts its overlap),
    ripped whether one of its stacks would rip the net, budget_um the net's coupling budget and used_um the
    length that the chosen metal already takes from it.
    """

    net: str
    slack_ns: float
    added_um: float
    ripped: bool
    budget_um: float
    used_um: float
    clock: bool = False


@dataclass
class Proof:
    """The unfixable proof of one group of cells over the block budget.

    instances are the group's standard cells over budget, worst first, and scenario the one in which the worst
    of them is worst. verdict is one of VERDICTS: unfixable (the worst cell stays over budget in the proof
    state, with every legal candidate on the group's current path added; only the judge's run of that state
    can list the cells), timing (the proof state brings it under budget, but only with metal refused for
    slack), fixed (the selection kept allowed path metal that brings it under budget), fixable (allowed metal
    would, but the run kept none of it) or unproved (no proof state was built). Drops are the group's worst
    instance drop in volts: before_v in the final state, proof_v in the proof state and allowed_v in the proof
    state without the metal refused for slack. cell_before_v and cell_proof_v give each instance's drop in the
    scenario in which it is worst in the final state, before and in the proof state. state lists the proof
    state's candidates, path counts them, kind_of gives each one's kind (KINDS: free, reroute, guard, coupling,
    reverted, a candidate refused for slack counting as guard, coupling or reverted even where it also rips a
    net), kinds counts them by kind, and ripping counts those whose stacks rip a signal net. allowed lists the
    candidates that need no slack refusal set aside, and added those that a fix kept. trade holds a Trade for each
    guarded net that the refused metal touches, reverts the numbers of the re-timing reverts that took some of it
    out, and losses the figures of those rounds. name and database are set once the state is written as its own
    database, left_out counts the candidates of the state that the database lacks, because their stacks need a
    reroute that the run could not build or that lies beyond the bound on the proof states' ripped nets, and
    written_v is then the group's worst drop in the tool's model of the database as written. cut then gives the
    bound, the nets of it left for this state and the ids left out ({"ripped_nets_bound", "ripped_nets_left",
    "routed_nets", "beyond_bound", "reroute_failed"}, and "time_out" where the state's router call stopped on a
    second time-out), and is None for a state whose stacks rip no net.
    """

    group: int
    instances: np.ndarray
    verdict: str
    before_v: float
    proof_v: float
    allowed_v: float
    budget_v: float
    path: int
    added: list = field(default_factory=list)
    scenario: str = ""
    state: list = field(default_factory=list)
    allowed: list = field(default_factory=list)
    kinds: dict = field(default_factory=dict)
    kind_of: dict = field(default_factory=dict)
    cell_before_v: np.ndarray = None
    cell_proof_v: np.ndarray = None
    trade: list = field(default_factory=list)
    reverts: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    ripping: int = 0
    name: str = ""
    database: str = ""
    left_out: int = 0
    written_v: float = None
    cut: dict = None


def group_cells(inst_box, members, gap):
    """Connected groups (lists of instance indices) of the member instances whose boxes, grown by gap database
    units, touch."""
    members = np.flatnonzero(members) if np.asarray(members).dtype == bool else np.asarray(members, np.int64)
    if len(members) == 0:
        return []
    boxes = np.asarray(inst_box, np.int64)[members]
    grown = np.column_stack([np.zeros(len(members), np.int64), boxes[:, 0] - gap, boxes[:, 1] - gap,
                             boxes[:, 2] + gap, boxes[:, 3] + gap])
    size = max(int(np.median(grown[:, 3] - grown[:, 1])) * 4, 1)
    first, second = _RectIndex(grown, size).overlapping(grown)
    labels = _components(len(members), first, second)
    order = np.argsort(labels, kind="stable")
    bounds = np.flatnonzero(np.diff(labels[order])) + 1
    return [members[part] for part in np.split(order, bounds)]


@dataclass
class Hotspot:
    """A connected group of standard cells above the report threshold in some scenario."""

    number: int
    instances: np.ndarray
    rows: list
    reason: str
    evidence: str
    worst_v: float
    proof: Proof = None


def _upper_drop(networks, solution, instance, column, upper_level, trees):
    """Drop in volts at the node of the upper mesh (level at or above upper_level) nearest to the instance's
    pin, summed over both nets."""
    total = 0.0
    for net in solution.nets:
        network = networks[net]
        node = network.inst_node[instance]
        if node < 0:
            continue
        if net not in trees:
            upper = np.flatnonzero(network.level >= upper_level)
            trees[net] = (cKDTree(network.xy[upper]), upper) if len(upper) else (None, upper)
        tree, upper = trees[net]
        if tree is None:
            continue
        _, nearest = tree.query(network.xy[node])
        total += float(np.nan_to_num(solution.node_drop[net][upper[nearest], column]))
    return total


def _overlaps(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def find(solution, networks, inst_box, inst_names, threshold_v, budget_v, dbu, refusals=(), proofs=(),
         halos=(), gap_um=5.4, reach_um=10.8, upper_level=5, layer_level=None):
    """Hot spots, worst first.

    A hot spot is a group of counted standard cells whose instance drop exceeds threshold_v (the internal
    target) in some scenario, cells within gap_um (one stock grid pitch) of each other being one group, and
    the cells of a group whose proof has verdict timing a hot spot of their own. Its reason comes from where the drop of its worst instance lies (nearest node
    at upper_level and above against the rest: feed or rail) and from the refusals whose box meets the group
    grown by reach_um on that side of the grid (upper layers for feed, lower layers and landings for rail). A
    proof with verdict timing makes the reason timing, and one with verdict unfixable sets the timing
    refusals aside, since its proof state holds that metal as well and still leaves the group over budget. halos are macro keep-out boxes; layer_level maps
    layer names to routing levels. Distances are in database units, except those named _um.
    """
    layer_level = layer_level or {}
    over = solution.over(threshold_v)
    hot = over.any(axis=1)
    proof_of = {}
    for proof in proofs:
        for instance in proof.instances:
            proof_of[int(instance)] = proof
    groups = []
    for members in group_cells(inst_box, hot, int(gap_um * dbu)):
        # cells that only metal refused for slack would fix are a timing trade-off, whatever their neighbours are
        timing = np.array([int(member) in proof_of and proof_of[int(member)].verdict == "timing" for member in members])
        groups += [members[timing], members[~timing]] if 0 < timing.sum() < len(members) else [members]
    reach = int(reach_um * dbu)
    trees = {}
    drops = np.where(np.isfinite(solution.drop), solution.drop, np.inf)
    result = []
    for members in groups:
        rows = []
        for column, scenario in enumerate(solution.scenarios):
            inside = members[over[members, column]]
            if len(inside) == 0:
                continue
            worst = int(inside[np.argmax(drops[inside, column])])
            parts = {net: float(solution.net_drop[net][worst, column]) for net in solution.nets}
            rows.append({"scenario": scenario, "column": column, "instances": len(inside), "worst": worst,
                         "drop": float(drops[worst, column]), "net": max(parts, key=parts.get), "parts": parts})
        top = max(rows, key=lambda row: row["drop"])
        box = np.asarray(inst_box)[members]
        region = (int(box[:, 0].min()) - reach, int(box[:, 1].min()) - reach,
                  int(box[:, 2].max()) + reach, int(box[:, 3].max()) + reach)
        upper = _upper_drop(networks, solution, top["worst"], top["column"], upper_level, trees)
        share = upper / top["drop"] if top["drop"] > 0 else 0.0
        side_upper = share >= 0.5
        counts = {}
        for refusal in refusals:
            if not _overlaps(region, refusal.box):
                continue
            level = layer_level.get(refusal.layer)
            on_side = level is None or (level >= upper_level) == side_upper or (refusal.reason == "landing"
                                                                                and not side_upper)
            if on_side:
                counts[refusal.reason] = counts.get(refusal.reason, 0) + max(int(refusal.count), 1)
        proof = proof_of.get(top["worst"]) or next((proof_of[int(member)] for member in members
                                                   if int(member) in proof_of), None)
        if proof is not None and proof.verdict == "unfixable":
            counts.pop("timing", None)
        under_halo = any(_overlaps(region, halo) for halo in halos)
        if proof is not None and proof.verdict == "timing":
            reason = "timing"
        elif counts:
            reason = max(REFUSED, key=lambda name: (counts.get(name, 0), -REFUSED.index(name)))
        else:
            reason = "feed" if side_upper else "rail"
        words = [f"upper mesh {1e3 * upper:.1f} of {1e3 * top['drop']:.1f} mV ({100 * share:.0f}%)"]
        if counts:
            words.append("refused nearby: " + ", ".join(f"{name} {counts[name]}" for name in REFUSED if name in counts))
        if under_halo:
            words.append("beside a macro halo")
        if proof is not None:
            words.append(_evidence(proof))
        result.append(Hotspot(0, members, rows, reason, "; ".join(words), top["drop"], proof))
    result.sort(key=lambda hotspot: -hotspot.worst_v)
    for number, hotspot in enumerate(result, 1):
        hotspot.number = number
    return result


HEADER = ["hotspot", "scenario", "net", "instances", "worst_instance", "x_um", "y_um", "drop_mv", "budget_mv",
          "reason", "evidence"]


def write_csv(path, hotspots, inst_box, inst_names, budget_v, dbu):
    """hotspots.csv: one row for each hot spot and each scenario in which it is above the threshold."""
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(HEADER)
        for hotspot in hotspots:
            for row in sorted(hotspot.rows, key=lambda row: -row["drop"]):
                box = inst_box[row["worst"]]
                writer.writerow([f"H{hotspot.number}", row["scenario"], row["net"], row["instances"],
                                 str(inst_names[row["worst"]]), f"{(box[0] + box[2]) / 2 / dbu:.3f}",
                                 f"{(box[1] + box[3]) / 2 / dbu:.3f}", f"{1e3 * row['drop']:.3f}",
                                 f"{1e3 * budget_v:.3f}", hotspot.reason, hotspot.evidence])


EXPLAIN = {
    "feed": "most of the drop lies in the upper mesh between the feed pins and the region",
    "no_track": "no free track of an allowed layer is left where the current crosses",
    "keep_out": "the region lies under a macro halo or its pin layers",
    "protected": "free tracks exist, but beside clock or dont-touch nets",
    "timing": "the candidates that would help were refused or reverted for slack",
    "landing": "via stacks could not land, and no reroute was allowed or it succeeded",
    "rail": "the drop lies in the M1 and M2 rails between stacks",
}


def _evidence(proof):
    if proof.verdict == "unproved":
        return f"proof {proof.group} not built"
    if not proof.state:
        return f"proof {proof.group}: no legal candidate on the current path, {1e3 * proof.proof_v:.1f} mV"
    return (f"proof {proof.group}: {1e3 * proof.proof_v:.1f} mV with {proof.path} path candidates, "
            f"{1e3 * proof.allowed_v:.1f} mV without those refused for slack, {proof.verdict}")


KIND_WORDS = {"free": "free", "reroute": "needing a reroute", "guard": "refused by the slack guard",
              "coupling": "over a coupling budget", "reverted": "reverted after re-timing"}


def _trade_words(proof):
    """The guarded nets and re-timing losses behind a proof's metal refused for slack, as a sentence."""
    parts = []
    for entry in proof.trade[:6]:
        slack = f"slack {1e3 * entry.slack_ns:.1f} ps" if entry.slack_ns is not None else "no timed path"
        if entry.clock:
            slack = f"clock or protected, {slack}"
        if entry.ripped:
            what = "a stack would rip it" + (f", and {entry.added_um:.2f} um coupled" if entry.added_um else "")
        else:
            what = f"{entry.added_um:.2f} um more coupled length"
        parts.append(f"{entry.net} ({slack}; {what}, against a budget of {entry.budget_um:.2f} um of which the "
                     f"output uses {entry.used_um:.2f} um)")
    words = ""
    if parts:
        more = f" and {len(proof.trade) - 6} more nets" if len(proof.trade) > 6 else ""
        words += f" That metal would touch {', '.join(parts)}{more}."
    if proof.losses:
        words += f" Part of it was reverted after re-timing: {'; '.join(proof.losses)}."
    elif proof.reverts:
        words += f" Part of it was reverted after re-timing (revert {', '.join(str(number + 1) for number in proof.reverts)})."
    return words


def cut_words(proof):
    """The candidates that a written proof state lacks, and why, as a phrase."""
    cut = proof.cut or {}
    parts = []
    if cut.get("beyond_bound"):
        share = cut.get("ripped_nets_left", cut["ripped_nets_bound"])
        parts.append(f"{len(cut['beyond_bound'])} beyond the bound of {cut['ripped_nets_bound']} ripped nets for "
                     f"the written proof states together" + (f", {share} of them left for this one"
                                                              if share != cut["ripped_nets_bound"] else ""))
    if cut.get("reroute_failed"):
        parts.append(f"{len(cut['reroute_failed'])} whose reroutes failed")
    if cut.get("time_out"):
        parts.append(f"{len(cut['time_out'])} whose router call stopped when a session ran past its time limit twice")
    return (f"{proof.left_out} candidates of the state whose stacks need a reroute"
            + (f" ({' and '.join(parts)})" if parts else ""))


def _proof_text(proof, where, cells, budget_v):
    head = (f"Proof {proof.group}{where}: {len(proof.instances)} cells, the worst {cells} at "
            f"{1e3 * proof.before_v:.1f} mV in {proof.scenario}.")
    if proof.verdict == "unproved":
        return f"{head} No proof state was built, since only the worst groups are proved."
    if not proof.state:
        body = (f" No legal candidate lies on their current path from the feed pins, so the proof state is the "
                f"output itself and the drop stays {1e3 * proof.proof_v:.1f} mV.")
    else:
        kinds = ", ".join(f"{count} {KIND_WORDS[kind]}" for kind, count in proof.kinds.items() if count)
        ripping = f", {proof.ripping} of them ripping a signal net" if proof.ripping else ""
        body = (f" The proof state adds {proof.path} candidates along their current path from the feed pins "
                f"({kinds}{ripping}) and reaches {1e3 * proof.proof_v:.2f} mV against the {1e3 * budget_v:.2f} mV "
                f"budget.")
    if proof.verdict == "timing":
        body += (f" This is a timing trade-off, not an unfixable cell: with the metal refused for slack the worst "
                 f"cell reaches {1e3 * proof.proof_v:.2f} mV, without it {1e3 * proof.allowed_v:.2f} mV."
                 + _trade_words(proof))
        if proof.database:
            body += f" The state is written as {proof.database} for signoff to judge, its timing included."
            if proof.left_out:
                body += f" That database lacks {cut_words(proof)}, so it is not the whole state."
                if proof.written_v is not None:
                    body += f" Without them the model reaches {1e3 * proof.written_v:.2f} mV."
    elif proof.verdict == "fixed":
        body += f" The run kept {len(proof.added)} of its allowed candidates, which bring the group under the budget."
    elif proof.verdict == "fixable":
        body += (f" Allowed metal alone reaches {1e3 * proof.allowed_v:.2f} mV, but the run kept none of it"
                 + (", since some of it needs a reroute." if proof.kinds.get("reroute") else "."))
    elif proof.verdict == "unfixable":
        if proof.allowed_v != proof.proof_v:
            body += f" Without the metal refused for slack it reaches {1e3 * proof.allowed_v:.2f} mV."
        if proof.database:
            body += f" The state is written as {proof.database} for signoff to judge in every variant."
            if proof.left_out:
                body += (f" That database lacks {cut_words(proof)}, so it is not a complete proof and cannot list a "
                         f"cell as unfixable.")
                if proof.written_v is not None:
                    body += f" Without them the model reaches {1e3 * proof.written_v:.2f} mV."
        else:
            body += " No database of the state was written, so none of its cells can be listed unfixable."
        body += " Its cells are listed unfixable only where the judged proof state leaves them over the budget."
    return head + body


def write_report(path, hotspots, inst_box, inst_names, budget_v, threshold_v, dbu, proofs=(), stopped=None):
    """hotspots.rpt: the hot spots worst first in prose, then the proof of every group still over the budget.
    stopped is the text of the run's safety stop, which heads the report when the run reached it."""
    lines = ["Hot spots", ""]
    if stopped:
        lines += [f"Stopped: {stopped}.", ""]
    lines += [f"{len(hotspots)} hot spots remain above the report threshold of "
              f"{1e3 * threshold_v:.1f} mV. The block budget per instance is {1e3 * budget_v:.1f} mV.", ""]
    for hotspot in hotspots:
        top = max(hotspot.rows, key=lambda row: row["drop"])
        box = inst_box[top["worst"]]
        parts = ", ".join(f"{net} {1e3 * value:.1f} mV" for net, value in top["parts"].items())
        lines.append(f"H{hotspot.number}: {len(hotspot.instances)} cells around {inst_names[top['worst']]} at "
                     f"({(box[0] + box[2]) / 2 / dbu:.2f}, {(box[1] + box[3]) / 2 / dbu:.2f}) um. The worst drop is "
                     f"{1e3 * top['drop']:.1f} mV in {top['scenario']} ({parts}).")
        lines.append(f"    Reason: {hotspot.reason}, since {EXPLAIN[hotspot.reason]}. Evidence: {hotspot.evidence}.")
        lines.append("")
    lines += ["Proofs", ""]
    if stopped:
        lines.append("The run stopped before its proofs, so no proof was built.")
    elif not proofs:
        lines.append("No standard cell is over the block budget, so no proof was built.")
    owner = {int(member): hotspot.number for hotspot in hotspots for member in hotspot.instances}
    for proof in proofs:
        spots = sorted({owner[int(member)] for member in proof.instances if int(member) in owner})
        where = f" ({', '.join(f'H{number}' for number in spots)}, {proof.verdict})" if spots else f" ({proof.verdict})"
        lines.append(_proof_text(proof, where, inst_names[int(proof.instances[0])], budget_v))
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
