"""Choice of candidates: batches by benefit over cost with exact re-solves, the stop rule and the unfixable proof."""

import time
from dataclasses import dataclass, field

import numpy as np

from . import ranking, solver
from .hotspots import Proof, Refusal, group_cells
from .network import _RectIndex


@dataclass
class Settings:
    """Figures of the selection: volts, seconds, ns of slack, um of distance.

    budget_v is the block budget per instance (power drop plus ground rise) and target_v the internal target
    that the objective works to. floor_v is the benefit floor per scenario, on any worst drop or on the total
    excess over budget. A batch starts at batch candidates and adapts between 1 and batch_max; review times
    the batch size (at most review_max) of the best candidates by first-order benefit over cost are evaluated
    exactly before a batch is chosen, and final_review of them before the selection stops. Cost is track_cost per track taken
    plus coupling_cost_per_um per um of length beside each signal net. Two candidates of one batch keep
    separation_um between their regions, and straps closer than spacing_tracks pitches of their layer, or
    vias of one cut layer closer than one pitch, conflict. path_share is the share of the largest benefit
    above which a candidate counts as lying on a group's current path in the proof.
    """

    budget_v: float
    target_v: float
    guard_ns: float = 0.010
    floor_v: float = 0.05e-3
    rounds: int = 60
    seconds: float = 1800.0
    batch: int = 8
    batch_max: int = 32
    review: int = 3
    review_max: int = 96
    final_review: int = 120
    track_cost: float = 1.0
    coupling_cost_per_um: float = 0.05
    separation_um: float = 2.0
    spacing_tracks: float = 1.0
    proof_gap_um: float = 0.1
    path_share: float = 1e-4
    max_weight: float = 10.0
    hinge_v: float = 0.2e-3
    softness_v: float = 0.5e-3


@dataclass
class Round:
    """Figures after one round: worst drops [S] in volts, total excess over budget [S] in volts, J in volts."""

    number: int
    added: list
    worst: np.ndarray
    worst_net: dict
    excess: np.ndarray
    objective: float
    seconds: float
    note: str = ""


@dataclass
class Result:
    """Outcome of a selection: chosen candidate ids in order, the final solution and networks, the rounds,
    why it stopped, the proofs of the groups still over budget and every refusal (id: reason)."""

    chosen: list
    solution: object
    networks: dict
    rounds: list
    stop: str
    proofs: list = field(default_factory=list)
    refused: dict = field(default_factory=dict)


class Selection:
    """Greedy selection of candidates on both supply nets for every scenario at once.

    networks is {net: Network} of the start, built from the snapshot with top_level at the highest layer that
    a candidate uses (the solver spreads its nodes on the top layer only), candidates a list of
    pdnaugment.model.Candidate, currents
    [instances, S] in amperes for the scenario names, inst_box [instances, 4] in database units. counted
    marks the instances that the worst figures cover and standard the standard cells (the budget applies to
    them). slack is {signal net: worst slack in ns}. conflicts optionally adds {candidate id: ids it cannot
    stand with}. log receives one line for each decision.
    """

    def __init__(self, networks, candidates, currents, scenarios, inst_box, counted, standard, settings,
                 slack=None, conflicts=None, log=None):
        self.base = dict(networks)
        self.settings = settings
        self.currents = np.asarray(currents, float)
        self.scenarios = list(scenarios)
        self.inst_box = np.asarray(inst_box, np.int64)
        self.counted = np.asarray(counted, bool)
        self.standard = np.asarray(standard, bool)
        self.log = log or (lambda line: None)
        self.objective = ranking.Objective(settings.target_v, settings.max_weight, settings.hinge_v,
                                           settings.softness_v)
        self.candidates = {}
        for candidate in candidates:
            if candidate.id in self.candidates:
                raise ValueError(f"candidate id {candidate.id} appears twice")
            if candidate.net not in self.base:
                raise ValueError(f"candidate {candidate.id} is on {candidate.net}, which has no network")
            self.candidates[candidate.id] = candidate
        self.order = list(self.candidates)
        self.cost = {key: self._cost(candidate) for key, candidate in self.candidates.items()}
        self.conflict = self._conflicts(conflicts or {})
        self.refused = {}
        self.chosen = []
        self.stamps = {}
        self.maps = {}
        self.rounds = []
        self.started = time.monotonic()
        self.batch = settings.batch
        self.networks = dict(self.base)
        self.solution = None
        self.set_slack(slack or {})
        self._solve()
        self.best = []

    # setup

    def _cost(self, candidate):
        coupling = sum(float(length) for length in candidate.neighbours.values())
        return self.settings.track_cost * max(int(candidate.tracks), 1) + self.settings.coupling_cost_per_um * coupling

    def _conflicts(self, extra):
        tech = next(iter(self.base.values())).tech
        boxes, owners = [], []
        for number, key in enumerate(self.order):
            candidate = self.candidates[key]
            for strap in candidate.straps:
                level = tech.level_of(strap.layer)
                grow = int(self.settings.spacing_tracks * max(tech.pitch.get(level, 0), 1))
                x0, y0, x1, y1 = strap.box
                boxes.append((level, x0 - grow, y0 - grow, x1 + grow, y1 + grow))
                owners.append(number)
            for via in candidate.vias:
                level = 100 + tech.level_of(via.bottom)
                grow = max(tech.pitch.get(tech.level_of(via.top), 0), 1) // 2
                boxes.append((level, via.at[0] - grow, via.at[1] - grow, via.at[0] + grow, via.at[1] + grow))
                owners.append(number)
        pairs = set()
        if boxes:
            boxes = np.array(boxes, np.int64)
            owners = np.array(owners, np.int64)
            index = _RectIndex(boxes, int(tech.dbu * 2))
            first, second = index.overlapping(boxes)
            a, b = owners[first], owners[second]
            distinct = a != b
            pairs = set(zip(a[distinct].tolist(), b[distinct].tolist()))
        conflict = {key: set() for key in self.order}
        for a, b in pairs:
            conflict[self.order[a]].add(self.order[b])
        for key, others in extra.items():
            for other in others:
                if key in conflict and other in conflict:
                    conflict[key].add(other)
                    conflict[other].add(key)
        return conflict

    def set_slack(self, slack):
        """Refuse every candidate beside (or ripping) a signal net whose slack in ns is under the guard."""
        for key in self.order:
            if self.refused.get(key) == "timing" and key not in self.chosen:
                del self.refused[key]
        for key in self.order:
            candidate = self.candidates[key]
            nets = list(candidate.neighbours) + list(candidate.rips)
            if key not in self.chosen and any(slack.get(net, np.inf) < self.settings.guard_ns for net in nets):
                self.refused[key] = "timing"
        self.slack = dict(slack)

    # state

    def _stamp(self, key):
        if key not in self.stamps:
            candidate = self.candidates[key]
            self.stamps[key] = self.base[candidate.net].stamp(candidate)
        return self.stamps[key]

    def _networks_for(self, keys):
        result = {}
        for net, base in self.base.items():
            mine = [self.candidates[key] for key in keys if self.candidates[key].net == net]
            result[net] = base.extend(mine) if mine else base
        return result

    def _solution_for(self, networks):
        reuse = {}
        if self.solution is not None:
            reuse = {net: item for net, item in self.solution.solvers.items() if networks[net] is item.network}
        return solver.solve(networks, self.currents, self.scenarios, self.counted, self.standard, reuse)

    def _solve(self):
        self.networks = self._networks_for(self.chosen)
        self.solution = self._solution_for(self.networks)
        self.maps = {net: None if network is self.base[net] else network.node_map(self.base[net])
                     for net, network in self.networks.items()}

    def _figures(self, solution):
        active = self.counted & self.standard
        return {"worst": solution.worst()[0], "worst_net": {net: solution.worst(net)[0] for net in solution.nets},
                "excess": solution.excess(self.settings.budget_v, active),
                "objective": self.objective.evaluate(solution, gradient=False)[0]}

    def _changes(self, before, after):
        """Improvements in volts of every scenario's worst drops (instance and per net) and total excess."""
        gains = [before["worst"] - after["worst"], before["excess"] - after["excess"]]
        gains += [before["worst_net"][net] - after["worst_net"][net] for net in before["worst_net"]]
        return np.nan_to_num(np.concatenate([np.asarray(gain, float) for gain in gains]), nan=0.0)

    def _gain(self, before, after):
        """Largest improvement in volts over scenarios of any worst drop or of the total excess over budget."""
        return float(np.max(self._changes(before, after)))

    def _passes(self, before, after):
        """A change is kept when some figure improves by more than the floor and none gets worse by more, so
        the last state kept is the best one."""
        changes = self._changes(before, after)
        return changes.max() > self.settings.floor_v and changes.min() >= -self.settings.floor_v


    def _available(self):
        blocked = set()
        for key in self.chosen:
            blocked |= self.conflict[key]
        keys = [key for key in self.order if key not in self.refused and key not in blocked
                and key not in self.chosen]
        return [key for key in keys if self._stamp(key).attached > 0]

    def _separate(self, key, picked):
        gap = self.settings.separation_um * next(iter(self.base.values())).tech.dbu
        region = self.candidates[key].region
        if not region:
            return True
        for other in picked:
            box = self.candidates[other].region
            if box and region[0] - gap < box[2] and box[0] - gap < region[2] and region[1] - gap < box[3] \
                    and box[1] - gap < region[3]:
                return False
        return True

    def _elapsed(self):
        return time.monotonic() - self.started

    # selection

    def _review(self, keys, count):
        """Exact single-candidate outcome of the count best keys by first-order benefit over cost:
        list of (key, exact objective gain in volts, floor gain in volts)."""
        value, gradients, _ = self.objective.evaluate(self.solution)
        adjoint = ranking.adjoints(self.solution, gradients)
        stamps = [self._stamp(key) for key in keys]
        nets = [self.candidates[key].net for key in keys]
        benefit = ranking.first_order(stamps, nets, self.solution, adjoint, self.maps)
        score = benefit / np.array([self.cost[key] for key in keys])
        order = [number for number in np.argsort(-score) if benefit[number] > 0][:count]
        if not order:
            return []
        before = self._figures(self.solution)
        trials = ranking.trials(self.solution, [stamps[number] for number in order], [nets[number] for number in order],
                                self.maps)
        reviewed = []
        for number, trial in zip(order, trials):
            after = self._figures(trial)
            reviewed.append((keys[number], before["objective"] - after["objective"], self._gain(before, after)))
        return reviewed

    def _apply(self, keys, note):
        before = self._figures(self.solution)
        previous = list(self.chosen)
        self.chosen = previous + list(keys)
        self._solve()
        after = self._figures(self.solution)
        gain = self._gain(before, after)
        if self._passes(before, after):
            record = Round(len(self.rounds) + 1, list(keys), after["worst"], after["worst_net"], after["excess"],
                           after["objective"], self._elapsed(), note)
            self.rounds.append(record)
            self.log(f"round {record.number}: added {len(keys)} ({note}), worst "
                     f"{1e3 * float(np.max(after['worst'])):.3f} mV, excess {1e3 * float(np.sum(after['excess'])):.3f} mV, "
                     f"floor gain {1e3 * gain:.3f} mV")
            self.best = list(self.chosen)
            return True, before["objective"] - after["objective"]
        self.chosen = previous
        self._solve()
        return False, before["objective"] - after["objective"]

    def run(self):
        """Select batches until the stop rule or a cap ends it, then prove or fix the groups still over budget."""
        settings = self.settings
        stop = "rounds"
        for _ in range(settings.rounds):
            if self._elapsed() > settings.seconds:
                stop = "time"
                break
            keys = self._available()
            if not keys:
                stop = "exhausted"
                break
            reviewed = self._review(keys, min(settings.review * self.batch, settings.review_max))
            if not reviewed:
                stop = "exhausted"
                break
            reviewed.sort(key=lambda item: -item[1] / self.cost[item[0]])
            picked, predicted = [], 0.0
            for key, gain, _ in reviewed:
                if gain <= 0 or len(picked) >= self.batch:
                    continue
                if any(other in self.conflict[key] for other in picked) or not self._separate(key, picked):
                    continue
                picked.append(key)
                predicted += gain
            accepted, realised = (self._apply(picked, f"batch of {len(picked)}") if picked else (False, 0.0))
            if accepted:
                if realised >= 0.7 * predicted:
                    self.batch = min(self.batch * 2, settings.batch_max)
                elif realised < 0.3 * predicted:
                    self.batch = max(self.batch // 2, 1)
                continue
            self.batch = 1
            if not self._single(reviewed) and not self._single(self._review(keys, settings.final_review)):
                stop = "floor"
                break
        if self.best != self.chosen:
            self.chosen = list(self.best)
            self._solve()
            self.log("went back to the best state")
        self.log(f"selection stopped ({stop}) after {len(self.rounds)} rounds with {len(self.chosen)} candidates")
        proofs = self.prove()
        return Result(list(self.chosen), self.solution, self.networks, list(self.rounds), stop, proofs,
                      dict(self.refused))

    def _single(self, reviewed):
        """Apply the best single candidate whose exact outcome passes the floor; True when one was kept."""
        passing = sorted((item for item in reviewed if item[2] > self.settings.floor_v),
                         key=lambda item: -item[1] / self.cost[item[0]])
        for key, _, _ in passing[:3]:
            accepted, _ = self._apply([key], "single")
            if accepted:
                return True
        return False

    def remove(self, keys, reason="timing"):
        """Take chosen candidates out again (a revert after re-timing) and refuse them for reason."""
        keys = set(keys)
        self.chosen = [key for key in self.chosen if key not in keys]
        for key in keys:
            self.refused[key] = reason
        self._solve()
        self.best = list(self.chosen)
        self.log(f"removed {len(keys)} candidates ({reason})")
        return self.solution

    def refusals(self):
        """Refusal records of the candidates refused for slack that chosen metal does not block, for the
        hot-spot reasons."""
        blocked = set()
        for key in self.chosen:
            blocked |= self.conflict[key]
        records = []
        for key, reason in self.refused.items():
            if reason != "timing" or key in blocked:
                continue
            candidate = self.candidates[key]
            nets = tuple(net for net in list(candidate.neighbours) + list(candidate.rips)
                         if self.slack.get(net, np.inf) < self.settings.guard_ns)
            layer = candidate.straps[0].layer if candidate.straps else ""
            box = candidate.region or _box_of(candidate)
            records.append(Refusal("timing", tuple(box), layer, key, nets))
        return records

    # unfixable proof

    def prove(self):
        """Run the unfixable proof on every group of standard cells still over budget.

        Each group's current path is the set of candidates whose first-order benefit to that group alone is
        above path_share of the best one: every legal candidate from the feed pins to the group, reroutes
        included. All path candidates of all groups that do not conflict are added together; a group still
        over budget is unfixable. If the candidates refused for slack would bring it under budget, its verdict
        is timing. A group that the proof brings under budget is fixed for real with the shortest prefix of
        its path candidates, by benefit over cost, that does it.
        """
        settings = self.settings
        over = self.solution.over(settings.budget_v)
        tech = next(iter(self.base.values())).tech
        groups = group_cells(self.inst_box, over.any(axis=1), int(settings.proof_gap_um * tech.dbu))
        if not groups:
            return []
        self.log(f"proof: {len(groups)} groups over budget")
        blocked = set()
        for key in self.chosen:
            blocked |= self.conflict[key]
        legal = [key for key in self.order if key not in self.chosen and key not in blocked
                 and key not in self.refused and self._stamp(key).attached > 0]
        timing = [key for key in self.order if key not in self.chosen and key not in blocked
                  and self.refused.get(key) == "timing" and self._stamp(key).attached > 0]
        pool = legal + timing
        benefit = self._group_benefits(groups, over, pool)
        paths = []
        for number in range(len(groups)):
            column = benefit[:, number]
            top = column.max(initial=0.0)
            paths.append([pool[index] for index in np.flatnonzero(column > settings.path_share * top)] if top > 0 else [])
        union = self._compatible([key for path in paths for key in path if key in set(legal)], benefit, pool)
        proof_solution = self._solution_for(self._networks_for(self.chosen + union))
        with_timing = None
        if timing:
            extra = self._compatible(union + [key for path in paths for key in path if key in set(timing)], benefit, pool)
            with_timing = self._solution_for(self._networks_for(self.chosen + extra))

        proofs = []
        order = np.argsort([-self._group_worst(self.solution, members, over)[0] for members in groups])
        legal_set, union_set = set(legal), set(union)
        for number in order:
            members = groups[number]
            before, column = self._group_worst(self.solution, members, over)
            proof_v, _ = self._group_worst(proof_solution, members, None)
            timing_v = self._group_worst(with_timing, members, None)[0] if with_timing is not None else np.inf
            path = [key for key in paths[number] if key in union_set]
            record = Proof(int(number) + 1, members, "unfixable", before, proof_v, timing_v, settings.budget_v,
                           len(path), scenario=self.scenarios[column])
            if proof_v <= settings.budget_v:
                record.verdict = "open"
            elif timing_v <= settings.budget_v:
                record.verdict = "timing"
            proofs.append(record)

        fixable = [proof for proof in proofs if proof.verdict == "open"]
        if fixable:
            wanted = {key for proof in fixable for key in paths[proof.group - 1] if key in union_set}
            columns = [proof.group - 1 for proof in fixable]
            added = self._fix([proof.instances for proof in fixable], [key for key in union if key in wanted],
                              benefit[:, columns].sum(axis=1), pool)
            for proof in fixable:
                if self._group_worst(self.solution, proof.instances, None)[0] <= settings.budget_v:
                    proof.verdict = "fixed"
                    proof.added = [key for key in added if key in set(paths[proof.group - 1])]
        for proof in proofs:
            self.log(f"proof group {proof.group}: {len(proof.instances)} cells, {1e3 * proof.before_v:.2f} mV, proof "
                     f"{1e3 * proof.proof_v:.2f} mV with {proof.path} candidates: {proof.verdict}")
        return proofs

    def _group_benefits(self, groups, over, pool):
        """First-order benefit [pool, groups] of each pool candidate to the summed drop of each group's cells
        in the scenarios where they are over budget."""
        solution = self.solution
        width = len(groups) * len(self.scenarios)
        gradient = np.zeros((len(self.inst_box), width))
        for number, members in enumerate(groups):
            for column in range(len(self.scenarios)):
                gradient[members, number * len(self.scenarios) + column] = over[members, column]
        adjoint = ranking.adjoints(solution, {net: gradient for net in solution.nets})
        result = np.zeros((len(pool), len(groups)))
        for row, key in enumerate(pool):
            stamp = self._stamp(key)
            net = self.candidates[key].net
            if stamp.attached == 0 or len(stamp.ports) == 0:
                continue
            ports = ranking._ports(stamp, net, self.maps)
            drops = stamp.weights @ np.nan_to_num(solution.node_drop[net][ports])
            changes = stamp.first_order @ drops
            adjoint_at = stamp.weights @ adjoint[net][ports]
            for number in range(len(groups)):
                columns = slice(number * len(self.scenarios), (number + 1) * len(self.scenarios))
                result[row, number] = float(np.sum(adjoint_at[:, columns] * changes))
        return result

    def _compatible(self, keys, benefit, pool):
        """The keys without conflicts among themselves, best total benefit over cost first."""
        position = {key: row for row, key in enumerate(pool)}
        ranked = sorted(dict.fromkeys(keys), key=lambda key: -benefit[position[key]].sum() / self.cost[key])
        taken = []
        for key in ranked:
            if not any(other in self.conflict[key] for other in taken):
                taken.append(key)
        return taken

    def _group_worst(self, solution, members, over):
        drops = np.where(np.isfinite(solution.drop[members]), solution.drop[members], np.inf)
        if over is not None:
            drops = np.where(over[members], drops, -np.inf)
        column = int(np.argmax(drops.max(axis=0)))
        return float(drops[:, column].max()), column

    def _fix(self, groups, path, benefit, pool):
        """Keep the shortest prefix of path, by benefit over cost, that brings every group under budget (found by
        bisection with exact solves); returns the candidates kept, none if even the whole path fails."""
        position = {key: row for row, key in enumerate(pool)}
        ranked = sorted(path, key=lambda key: -benefit[position[key]] / self.cost[key])
        ranked = self._compatible(ranked, benefit[:, None], pool)
        budget = self.settings.budget_v

        def fixed(count):
            trial = self._solution_for(self._networks_for(self.chosen + ranked[:count]))
            return all(self._group_worst(trial, members, None)[0] <= budget for members in groups)

        if not ranked or self._elapsed() > self.settings.seconds or not fixed(len(ranked)):
            return []
        low, high = 1, len(ranked)
        while low < high and self._elapsed() <= self.settings.seconds:
            middle = (low + high) // 2
            if fixed(middle):
                high = middle
            else:
                low = middle + 1
        added = ranked[:high]
        self.chosen = self.chosen + added
        self._solve()
        return added


def _box_of(candidate):
    boxes = [strap.box for strap in candidate.straps] + [(via.at[0], via.at[1], via.at[0], via.at[1])
                                                         for via in candidate.vias]
    if not boxes:
        return (0, 0, 0, 0)
    boxes = np.array(boxes)
    return (int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max()))
