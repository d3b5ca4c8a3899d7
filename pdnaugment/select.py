"""Choice of candidates: batches by benefit over cost with exact re-solves, the stop rule and the unfixable proof."""

import multiprocessing
import time
from dataclasses import dataclass, field

import numpy as np

from . import ranking, solver
from .hotspots import KINDS, Proof, Refusal, Trade, group_cells
from .network import _RectIndex


@dataclass
class Settings:
    """Figures of the selection, in volts, ns of slack and um."""

    budget_v: float
    target_v: float
    guard_ns: float = 0.010
    floor_v: float = 0.05e-3

    # work caps of one call
    batches: int = 40
    reviewed: int = 500

    # objective
    max_weight: float = 10.0
    hinge_v: float = 0.2e-3
    softness_v: float = 0.5e-3
    relative: bool = False

    # bulk batches
    bulk_batch: int = 0
    bulk_max: int = 1024
    bulk_share: float = 0.02

    # reviewed batches
    batch: int = 8
    batch_max: int = 32
    review: int = 3
    review_max: int = 96
    final_review: int = 120

    # cost and spacing
    track_cost: float = 1.0
    coupling_cost_per_um: float = 0.05
    separation_um: float = 2.0
    spacing_tracks: float = 1.0
    beside_um: float = 1.0

    # unfixable proofs
    path_share: float = 0.01
    path_grow_um: float = 5.4
    group_um: float = 5.4
    trace_cells: int = 128
    proof_groups: int = 12
    proof_log: int = 10

    # execution
    graft: bool = False
    workers: int = 1

    # reroutes
    rip_cost: float = 1.0
    ripped_nets: int = 40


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
    why it stopped, the proofs of the groups still over budget (none after the safety stop) and every refusal
    (id: reason)."""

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
    stand with}. log receives one line for each decision. expired, when given, returns True once the run has
    reached its safety stop on wall-clock time.
    """

    def __init__(self, networks, candidates, currents, scenarios, inst_box, counted, standard, settings,
                 slack=None, conflicts=None, log=None, expired=None):
        self.base = dict(networks)
        self.settings = settings
        self.currents = np.asarray(currents, float)
        self.scenarios = list(scenarios)
        self.inst_box = np.asarray(inst_box, np.int64)
        self.counted = np.asarray(counted, bool)
        self.standard = np.asarray(standard, bool)
        self.log = log or (lambda line: None)
        self.expired = expired or (lambda: False)
        self.solved, self.trials = 0, 0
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
        self.conflict = self._conflicts(conflicts or {}, conflicts is not None)
        self.refused = {}
        self.reverted, self.removals = {}, 0
        self.reverted_before = set()
        self.tried = set()
        self.factors = {}
        self.admitted = set()
        self.chosen = []
        self.budgets, self.tight = {}, set()
        self.rip_base = set()
        self.stamps = {}
        self.maps = {}
        self.rounds = []
        self.started = time.monotonic()
        self.batch = min(settings.batch, settings.batch_max)
        self.networks = dict(self.base)
        self.solution = None
        self.set_slack(slack or {})
        self._solve()
        if settings.relative:
            # each net's worst drop in each scenario weighs by its share of the mean worst at the start
            worst = {net: np.maximum(self.solution.worst(net)[0], 1e-6) for net in self.solution.nets}
            mean = float(np.mean(np.concatenate(list(worst.values()))))
            self.objective.scales = {net: mean / values for net, values in worst.items()}
        self.best = []

    # setup

    def _cost(self, candidate):
        coupling = sum(float(length) for length in candidate.neighbours.values())
        return (self.settings.track_cost * max(int(candidate.tracks), 1) + self.settings.coupling_cost_per_um * coupling
                + self.settings.rip_cost * len(candidate.rips))

    def _conflicts(self, extra, given=False):
        if given:
            # the geometry's own pairs already hold every spacing and cut rule
            conflict = {key: set() for key in self.order}
            for key, others in extra.items():
                for other in others:
                    if key in conflict and other in conflict:
                        conflict[key].add(other)
                        conflict[other].add(key)
            return conflict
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
        """Guard the signal nets whose slack in ns is under the guard: refuse every candidate that rips one or
        that alone couples beside_um or more to one, and keep the rest within the budget (see _fits)."""
        for key in self.order:
            if self.refused.get(key) == "timing" and key not in self.chosen and key not in self.reverted_before:
                del self.refused[key]
        self.guarded = {net for net, value in slack.items() if value < self.settings.guard_ns} | self.tight
        for key in self.order:
            candidate = self.candidates[key]
            if key not in self.chosen and self.refused.get(key) != "reroute" and self._beside(candidate):
                self.refused[key] = "timing"
        self.slack = dict(slack)
        self._count_coupling()

    def _beside(self, candidate):
        """The guarded nets that a candidate rips or, alone, couples to for their whole budget or more."""
        return [net for net, length in candidate.neighbours.items()
                if net in self.guarded and length >= self._budget(net)] + \
            [net for net in candidate.rips if net in self.guarded]

    def _budget(self, net):
        return self.budgets.get(net, self.settings.beside_um)

    def tighten(self, nets, factor=0.5):
        """Multiply the coupling budget of each net by factor (the driver does so for the nets of paths that
        re-timing found worse); the nets stay guarded from then on."""
        for net in nets:
            self.budgets[net] = self._budget(net) * factor
            self.factors[net] = self.factors.get(net, 1.0) * factor
        self.tight |= set(nets)
        self.guarded |= set(nets)

    def hold_budgets(self):
        """The coupling budgets and the guard as they stand, for restore_budgets."""
        return dict(self.factors), dict(self.budgets), set(self.tight), set(self.guarded), dict(self.slack)

    def restore_budgets(self, held):
        """Put back the coupling budgets and the guard that hold_budgets gave, leaving the refusals as they are."""
        factors, budgets, tight, guarded, slack = held
        self.factors, self.budgets, self.tight, self.guarded, self.slack = (dict(factors), dict(budgets), set(tight),
                                                                            set(guarded), dict(slack))
        self._count_coupling()

    def over_budget(self, nets, leaving=(), among=None):
        """Chosen candidates to take out, besides those leaving, so that each guarded net of nets is back under its
        budget, the most coupled to it first. With among, only those candidates may go, while the others still
        count against the budgets."""
        leaving = set(leaving)
        coupled, beside = {}, {}
        for key in self.chosen:
            if key in leaving:
                continue
            for net, length in self.candidates[key].neighbours.items():
                if net in nets and net in self.guarded:
                    coupled[net] = coupled.get(net, 0.0) + float(length)
                    if among is None or key in among:
                        beside.setdefault(net, []).append(key)
        out = set()
        for net in sorted(coupled):
            budget = self._budget(net)
            for key in sorted(beside.get(net, ()), key=lambda key: (-self.candidates[key].neighbours[net], key)):
                if coupled[net] < budget:
                    break
                if key in out:
                    continue
                out.add(key)
                for other, length in self.candidates[key].neighbours.items():
                    if other in coupled:
                        coupled[other] -= float(length)
        return sorted(out)

    def _count_coupling(self):
        self.coupled = {}
        for key in self.chosen:
            for net, length in self.candidates[key].neighbours.items():
                if net in self.guarded:
                    self.coupled[net] = self.coupled.get(net, 0.0) + float(length)

    def _ripped(self):
        return {net for key in self.chosen for net in self.candidates[key].rips}

    def _fits(self, key, pending=None):
        """True while the chosen candidates, those pending and this one add under beside_um of coupled length
        to every guarded net (a crossing counts its overlap, a run beside a wire its length), and rip no more than
        ripped_nets nets that were not ripped when this call of run began."""
        rips = set(self.candidates[key].rips) - self.rip_base
        if rips:
            new = (self._ripped() - self.rip_base) | (pending or {}).get(RIPS, set()) | rips
            if len(new) > self.settings.ripped_nets:
                return False
        for net, length in self.candidates[key].neighbours.items():
            if net in self.guarded and self.coupled.get(net, 0.0) + (pending or {}).get(net, 0.0) + length \
                    >= self._budget(net):
                return False
        return True

    def _add_pending(self, key, pending):
        if self.candidates[key].rips:
            pending[RIPS] = pending.get(RIPS, set()) | (set(self.candidates[key].rips) - self.rip_base)
        for net, length in self.candidates[key].neighbours.items():
            if net in self.guarded:
                pending[net] = pending.get(net, 0.0) + float(length)

    # state

    def _stamp(self, key):
        if key not in self.stamps:
            candidate = self.candidates[key]
            self.stamps[key] = self.base[candidate.net].stamp(candidate)
        return self.stamps[key]

    def _stamp_all(self, keys):
        """Stamps of every key, computed side by side in forked workers when there are many."""
        missing = [key for key in keys if key not in self.stamps]
        workers = self.settings.workers
        if workers > 1 and len(missing) > 100 * workers and "fork" in multiprocessing.get_all_start_methods():
            for network in self.base.values():
                network._rect_index()
            _SHARED.update(networks=self.base, candidates=self.candidates)
            try:
                chunks = [missing[start::4 * workers] for start in range(4 * workers)]
                with multiprocessing.get_context("fork").Pool(workers) as pool:
                    for part in pool.imap_unordered(_stamp_job, chunks):
                        self.stamps.update(part)
            finally:
                _SHARED.clear()
        for key in missing:
            self._stamp(key)

    def _networks_for(self, keys):
        result = {}
        for net, base in self.base.items():
            mine = [self.candidates[key] for key in keys if self.candidates[key].net == net]
            result[net] = base.extend(mine) if mine else base
        return result

    def _with(self, added):
        """Solution of the chosen candidates with added as well, grafted when the settings graft."""
        if not self.settings.graft:
            return self._solution_for(self._networks_for(self.chosen + list(added)))
        networks = {}
        for net, current in self.networks.items():
            mine = [self.candidates[key] for key in added if self.candidates[key].net == net]
            networks[net] = current.graft(mine) if mine else current
        return self._solution_for(networks)

    def _solution_for(self, networks):
        reuse = {}
        if self.solution is not None:
            reuse = {net: item for net, item in self.solution.solvers.items() if networks[net] is item.network}
        return solver.solve(networks, self.currents, self.scenarios, self.counted, self.standard, reuse)

    def _solve(self, added=None):
        """Networks and solution of the chosen candidates: built exactly, or with added grafted onto the
        current networks when the settings graft (their nodes, and so the maps onto the base, stay)."""
        if added is not None and self.settings.graft:
            grafted = {}
            for net, current in self.networks.items():
                mine = [self.candidates[key] for key in added if self.candidates[key].net == net]
                grafted[net] = current.graft(mine) if mine else current
            self.networks = grafted
            self.exact = False
        else:
            self.networks = self._networks_for(self.chosen)
            self.maps = {net: None if network is self.base[net] else network.node_map(self.base[net])
                         for net, network in self.networks.items()}
            self.exact = True
        self.solution = self._solution_for(self.networks)

    def _figures(self, solution):
        active = self.counted & self.standard
        return {"worst": solution.worst()[0], "worst_net": {net: solution.worst(net)[0] for net in solution.nets},
                "excess": solution.excess(self.settings.target_v, active),
                "objective": self.objective.evaluate(solution, gradient=False)[0]}

    def _changes(self, before, after):
        """Improvements in volts of every scenario's worst drop on each net and of the total excess over the
        internal target, summed over cells and scenarios."""
        gains = [before["worst_net"][net] - after["worst_net"][net] for net in before["worst_net"]]
        gains.append([np.sum(before["excess"]) - np.sum(after["excess"])])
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
                and key not in self.chosen and key not in self.admitted]
        keys = [key for key in keys if self._fits(key)]
        self._stamp_all(keys)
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

    def _cap(self):
        """Why this call must stop now: the run's safety stop, or its cap on solved batches or on reviewed
        candidates; None while it may go on."""
        if self.expired():
            return "minutes"
        if self.solved >= self.settings.batches:
            return "batches"
        if self.trials >= self.settings.reviewed:
            return "reviewed"
        return None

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
        least = 1e-3 * self.settings.floor_v
        count = min(count, max(self.settings.reviewed - self.trials, 0))
        order = [number for number in np.argsort(-score) if benefit[number] > least][:count]
        if not order:
            return []
        self.trials += len(order)
        before = self._figures(self.solution)
        trials = ranking.trials(self.solution, [stamps[number] for number in order], [nets[number] for number in order],
                                self.maps)
        reviewed = []
        for number, trial in zip(order, trials):
            after = self._figures(trial)
            reviewed.append((keys[number], before["objective"] - after["objective"], self._gain(before, after)))
        return reviewed

    def _apply(self, keys, note):
        self.solved += 1
        before = self._figures(self.solution)
        previous = (list(self.chosen), self.networks, self.solution, self.maps, self.exact)
        self.chosen = previous[0] + list(keys)
        self._solve(list(keys))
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
            self._count_coupling()
            return True, before["objective"] - after["objective"]
        self.chosen, self.networks, self.solution, self.maps, self.exact = previous
        return False, before["objective"] - after["objective"]

    def run(self):
        """Select batches until the stop rule or a work cap ends it, widen the chosen straps, then prove or fix the
        groups still over budget. Only the run's safety stop cuts this short, and the result then says so."""
        settings = self.settings
        # each call (the driver calls again after a revert) has the whole of both work caps
        self.started = time.monotonic()
        self.solved, self.trials = 0, 0
        self.rip_base = self._ripped()
        if settings.bulk_batch:
            self._bulk()
        while True:
            stop = self._cap()
            if stop:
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
            picked, predicted, pending = [], 0.0, {}
            for key, gain, _ in reviewed:
                if gain <= 1e-3 * settings.floor_v or len(picked) >= self.batch:
                    continue
                if any(other in self.conflict[key] for other in picked) or not self._separate(key, picked) \
                        or not self._fits(key, pending):
                    continue
                picked.append(key)
                self._add_pending(key, pending)
                predicted += gain
            accepted, realised = (self._apply(picked, f"batch of {len(picked)}") if picked else (False, 0.0))
            if accepted:
                if realised >= 0.7 * predicted:
                    self.batch = min(self.batch * 2, settings.batch_max)
                elif realised < 0.3 * predicted:
                    self.batch = max(self.batch // 2, 1)
                continue
            self.batch = 1
            kept = self._single(reviewed) or (not self._cap() and self._single(self._review(keys, settings.final_review)))
            if not kept:
                stop = self._cap() or "floor"
                break
        if self.best != self.chosen:
            self.chosen = list(self.best)
            self._solve()
        widened = stop != "minutes" and not self.expired()
        if widened:
            self._widen()
        if self.best != self.chosen:
            self.chosen = list(self.best)
            self._solve()
            self.log("went back to the best state")
        elif not self.exact:
            self._solve()
            self.log(f"networks built exactly: worst {1e3 * float(np.max(self.solution.worst()[0])):.3f} mV")
        if not widened or self.expired():
            self.log(f"selection stopped at the run's safety stop on time after {len(self.rounds)} rounds with "
                     f"{len(self.chosen)} candidates, {'with' if widened else 'with no'} widening and no proofs")
            return Result(list(self.chosen), self.solution, self.networks, list(self.rounds), "minutes", [],
                          dict(self.refused))
        self.log(f"selection stopped ({stop}) after {len(self.rounds)} rounds with {len(self.chosen)} candidates, "
                 f"{self.solved} batches solved and {self.trials} candidates reviewed")
        # Proofs here serve the fix; the driver proves the final state anyway.
        proofs = self.prove()
        return Result(list(self.chosen), self.solution, self.networks, list(self.rounds), stop, proofs,
                      dict(self.refused))

    def _bulk(self):
        """The bulk phase, which ends early at a work cap or the safety stop."""
        settings = self.settings
        size, least = settings.bulk_batch, 1e-3 * settings.floor_v
        while size > settings.batch_max and not self._cap():
            keys = self._available()
            if not keys:
                break
            _, gradients, _ = self.objective.evaluate(self.solution)
            adjoint = ranking.adjoints(self.solution, gradients)
            benefit = ranking.first_order([self._stamp(key) for key in keys],
                                          [self.candidates[key].net for key in keys], self.solution, adjoint, self.maps)
            score = benefit / np.array([self.cost[key] for key in keys])
            order = np.argsort(-score)
            if not len(order) or benefit[order[0]] <= least:
                break
            picked, predicted, blocked, pending = [], 0.0, set(), {}
            for number in order:
                if len(picked) >= size or benefit[number] <= least or score[number] < settings.bulk_share * score[order[0]]:
                    break
                key = keys[number]
                if key in blocked or not self._fits(key, pending):
                    continue
                picked.append(key)
                blocked |= self.conflict[key]
                self._add_pending(key, pending)
                predicted += benefit[number]
            accepted, realised = self._apply(picked, f"bulk batch of {len(picked)}")
            if not accepted:
                size //= 2
            elif realised >= 0.5 * predicted:
                size = min(2 * size, settings.bulk_max)
            elif len(picked) < size:
                break

    def _single(self, reviewed):
        """Apply the best single candidate whose exact outcome passes the floor; True when one was kept."""
        passing = sorted((item for item in reviewed if item[2] > self.settings.floor_v),
                         key=lambda item: -item[1] / self.cost[item[0]])
        for key, _, _ in passing[:3]:
            if self._cap():
                return False
            accepted, _ = self._apply([key], "single")
            if accepted:
                return True
        return False

    def add_conflicts(self, pairs):
        """Make candidates conflict: pairs is {id: ids it cannot stand with}."""
        for key, others in pairs.items():
            for other in others:
                if key in self.conflict and other in self.conflict and key != other:
                    self.conflict[key].add(other)
                    self.conflict[other].add(key)

    def _widen(self):
        """Swap chosen straps on the current paths of the cells over the target for the widest candidate on the same
        net, layer and track that runs their whole length, conflicts with no other chosen one and keeps every
        coupling budget, as one batch that is kept only if it passes like any other.

        A greedy batch takes the strap with the best benefit over cost, which is often the narrowest, and its
        wider siblings then conflict with it. Where current crowds, a wider strap on the same track gains more."""
        chosen = set(self.chosen)
        coupled = dict(self.coupled)
        swaps, taken = {}, set()
        # Only straps on the current paths of the cells over the target: elsewhere a swap gains nothing, and one
        # that costs a little there would sink the whole batch.
        over = self.solution.over(self.settings.target_v)
        cells = np.flatnonzero(over.any(axis=1))
        if len(cells) == 0:
            return 0
        worst = np.nan_to_num(self.solution.drop[cells], nan=-np.inf).max(axis=1)
        tracers = cells[np.argsort(-worst, kind="stable")[:self.settings.trace_cells]]
        on_path = set(self._paths([tracers], over, list(self.chosen))[0])
        for key in self.chosen:
            if key not in on_path:
                continue
            narrow = self.candidates[key]
            siblings = []
            for other in self.conflict.get(key, ()):
                if other in chosen or other in taken or other in self.refused:
                    continue
                wide = self.candidates[other]
                if wide.net != narrow.net or _layer_of(wide) != _layer_of(narrow) or \
                        _width_of(wide) <= _width_of(narrow) or not _covers(wide, narrow) or \
                        not set(wide.rips) <= set(narrow.rips):
                    continue
                if (self.conflict[other] & (chosen | taken)) - {key}:
                    continue
                siblings.append(other)
            for other in sorted(siblings, key=lambda one: (-_width_of(self.candidates[one]), one)):
                change = {net: float(length) for net, length in self.candidates[other].neighbours.items()
                          if net in self.guarded}
                for net, length in narrow.neighbours.items():
                    if net in change:
                        change[net] -= float(length)
                if any(delta > 0 and coupled.get(net, 0.0) + delta >= self._budget(net) for net, delta in change.items()):
                    continue
                for net, delta in change.items():
                    coupled[net] = coupled.get(net, 0.0) + delta
                swaps[key] = other
                taken.add(other)
                break
        if not swaps:
            return 0
        # a grafted state reads pessimistic, so both sides of the comparison are built exactly
        if not self.exact:
            self._solve()
        before = self._figures(self.solution)
        previous = (list(self.chosen), self.networks, self.solution, self.maps, self.exact)
        self.chosen = [swaps.get(key, key) for key in self.chosen]
        self._solve()
        after = self._figures(self.solution)
        if not self._passes(before, after):
            self.chosen, self.networks, self.solution, self.maps, self.exact = previous
            self.log(f"widening {len(swaps)} straps gained too little; kept as they were")
            return 0
        record = Round(len(self.rounds) + 1, sorted(taken), after["worst"], after["worst_net"], after["excess"],
                       after["objective"], self._elapsed(), f"widened {len(swaps)}")
        self.rounds.append(record)
        self.best = list(self.chosen)
        self._count_coupling()
        self.log(f"round {record.number}: widened {len(swaps)} straps, worst {1e3 * float(np.max(after['worst'])):.3f} mV, "
                 f"excess {1e3 * float(np.sum(after['excess'])):.3f} mV")
        return len(swaps)

    def preset(self, keys, reverted=(), reroute=(), tried=()):
        """Take candidates as already chosen, ahead of any batch (the kept records of an earlier change list), and
        refuse the candidates that the earlier run reverted after re-timing (for timing) or dropped for a failed
        reroute. tried are those of the chosen that the earlier run's trial kept. Ids that name no candidate are
        passed over.

        A revert of the earlier run stays refused for the whole run. Its traced nets come back tightened, but the
        slack guard would otherwise let it return once the next revert updates the guard."""
        keys = [key for key in keys if key in self.candidates]
        for key in keys:
            self.refused.pop(key, None)
        self.chosen = list(dict.fromkeys(self.chosen + keys))
        self.best = list(self.chosen)
        chosen = set(self.chosen)
        self.tried |= set(tried) & chosen
        reverted = [key for key in reverted if key in self.candidates and key not in chosen]
        reroute = [key for key in reroute if key in self.candidates and key not in chosen]
        for key in reverted:
            self.refused[key] = "timing"
        self.reverted_before |= set(reverted)
        for key in reroute:
            self.refused[key] = "reroute"
        self._solve()
        self._count_coupling()
        self.log(f"{len(keys)} candidates stand as chosen from the start; {len(reverted)} reverted and "
                 f"{len(reroute)} dropped for a failed reroute by the earlier run are refused")

    def decisions(self, number, stop, kept):
        """What the run decided up to the current state, whose candidates are the kept ids, made in round number
        whose selection ended on stop: for the header of that state's change list."""
        kept = set(kept)
        figures = self._figures(self.solution)
        return {"round": number, "stop": stop,
                "reverted": sorted((set(self.reverted) | self.reverted_before) - kept),
                "reroute": sorted(key for key, reason in self.refused.items() if reason == "reroute" and key not in kept),
                "tightened": {net: self.factors[net] for net in sorted(self.factors)},
                "tried": sorted(self.tried & kept),
                "scenarios": list(self.scenarios),
                "worst_mv": {net: _millivolts(values) for net, values in sorted(figures["worst_net"].items())},
                "excess_mv": _millivolts(figures["excess"])}

    def short_of(self, decisions):
        """Where the current state is worse than the state that decisions record by more than the benefit floor,
        in the figures that the stop rule weighs (each net's worst drop in each scenario, and the total excess
        over the internal target), as phrases; empty when it is nowhere worse."""
        figures = self._figures(self.solution)
        if decisions["scenarios"] != self.scenarios or sorted(decisions["worst_mv"]) != sorted(figures["worst_net"]):
            return [f"the scenarios and nets {', '.join(self.scenarios)} and {', '.join(sorted(figures['worst_net']))} "
                    f"are not the earlier run's"]
        floor_mv = 1e3 * self.settings.floor_v
        found = []
        for net, values in sorted(figures["worst_net"].items()):
            for scenario, before, now in zip(self.scenarios, decisions["worst_mv"][net], _millivolts(values)):
                if now - before > floor_mv:
                    found.append(f"worst {net} drop in {scenario} {now:.3f} mV against {before:.3f} mV")
        before, now = sum(decisions["excess_mv"]), sum(_millivolts(figures["excess"]))
        if now - before > floor_mv:
            found.append(f"excess over the internal target {now:.3f} mV against {before:.3f} mV")
        return found

    def refuse(self, keys, reason):
        """Refuse candidates that are not chosen, such as those that rip a net whose reroute failed."""
        # a failed reroute outranks the slack guard, whose refusals come and go, but not a revert
        chosen = set(self.chosen)
        keys = [key for key in keys if key in self.candidates and key not in chosen and self.refused.get(key) != reason
                and (key not in self.refused or self.refused[key] == "timing" and key not in self.reverted
                     and key not in self.reverted_before)]
        for key in keys:
            self.refused[key] = reason
        if keys:
            self.log(f"refused {len(keys)} candidates ({reason})")
        return keys

    def remove(self, keys, reason="timing"):
        """Take chosen candidates out again (a revert after re-timing) and refuse them for reason. Reverts for
        timing are numbered from 0 in order, and reverted maps each reverted id to its number."""
        keys = set(keys)
        self.chosen = [key for key in self.chosen if key not in keys]
        for key in keys:
            self.refused[key] = reason
            if reason == "timing":
                self.reverted[key] = self.removals
        self.removals += reason == "timing"
        self._solve()
        self.best = list(self.chosen)
        self._count_coupling()
        self.log(f"removed {len(keys)} candidates ({reason})")
        return self.solution

    def trial_candidates(self, proofs, kinds=("guard", "coupling")):
        """The candidates of the timing trade-offs' proof states whose kind is one of kinds and that rip no net,
        worst group first and in each state's order, without those that conflict with a chosen candidate or with
        one taken before them."""
        blocked, taken = self._blocked(), []
        for proof in proofs:
            if proof.verdict != "timing":
                continue
            for key in proof.state:
                if proof.kind_of.get(key) not in kinds or self.candidates[key].rips or key in self.chosen \
                        or key in blocked or key in taken:
                    continue
                taken.append(key)
                blocked |= self.conflict[key]
        return taken

    def try_refused(self, keys):
        """Take refused candidates into the chosen state for a trial by re-timing; returns their refusals, which
        withdraw gives back."""
        keys = [key for key in dict.fromkeys(keys) if key not in self.chosen]
        held = {key: self.refused.pop(key) for key in keys if key in self.refused}
        self.tried |= set(keys)
        self.chosen = self.chosen + keys
        self._solve()
        self.best = list(self.chosen)
        self._count_coupling()
        return held

    def withdraw(self, keys, held):
        """Take trial candidates out again, with the refusals that they had before the trial (held), as if they had
        never been tried."""
        keys = set(keys)
        self.tried -= keys
        self.chosen = [key for key in self.chosen if key not in keys]
        for key in keys:
            if key in held:
                self.refused[key] = held[key]
        self._solve()
        self.best = list(self.chosen)
        self._count_coupling()
        self.log(f"{len(keys)} trial candidates withdrawn")

    def refusals(self):
        """Refusal records of the candidates refused for slack, or dropped because a reroute failed, that chosen
        metal does not block, for the hot-spot reasons."""
        blocked = set()
        for key in self.chosen:
            blocked |= self.conflict[key]
        records = []
        for key, reason in self.refused.items():
            if reason not in ("timing", "reroute") or key in blocked:
                continue
            candidate = self.candidates[key]
            nets = tuple(self._beside(candidate)) if reason == "timing" else tuple(candidate.rips)
            layer = candidate.straps[0].layer if candidate.straps else ""
            box = candidate.region or _box_of(candidate)
            # a candidate dropped because its ripped nets could not be routed clean is a landing refusal
            records.append(Refusal("timing" if reason == "timing" else "landing", tuple(box), layer, key, nets))
        return records

    # unfixable proof

    def prove(self, extra=(), pairs=None, fix=True, exact=False):
        """Proofs of the groups of standard cells still over the block budget in some scenario, worst first.

        Cells over the budget within group_um of each other form a group. A cell's current path is every branch
        of either net that carries at least path_share of a unit current drawn at the cell (one transfer solve),
        grown by path_grow_um, and a group's path is the union of the paths of up to trace_cells of its cells,
        taken worst first and group_um apart. The proof state adds to the current state every candidate whose
        metal meets the group's path on its own net and that the geometry allows beside the chosen metal. The
        allowed ones go first (no more than a reroute of nets outside the slack guard, and every coupling budget
        kept), then those refused by the slack guard, those over a coupling budget and those reverted after
        re-timing. Where two conflict, the one with more first-order benefit to the group over cost is taken.
        extra candidates, whose stacks rip signal nets, take part in proofs and never in the selection;
        pairs(candidates) returns the conflicting index pairs of a list of candidates, for the conflicts of the
        extra ones (without it, their boxes give them).

        A group's cells are split by verdict, and each part is one Proof with the group's state, numbered in
        order. unfixable cells stay over budget in some scenario in the proof state, which the judge must
        confirm; timing cells come under budget in the proof state but not in its allowed part alone; fixable
        cells come under budget with allowed metal. When fix is set, the shortest prefix, by benefit over cost,
        of the allowed candidates that need no reroute and that brings every fixable part under budget is kept
        by the selection, and those parts become fixed; otherwise (fix unset, or reroutes needed)
        they stay fixable. Groups beyond the proof_groups worst are one unproved Proof each. With exact, proof
        states are built as the judge's solver builds them, otherwise as the selection builds its states. A
        proof state is never the output.
        """
        settings = self.settings
        budget = settings.budget_v
        over = self.solution.over(budget)
        cells = np.flatnonzero(over.any(axis=1))
        if len(cells) == 0:
            return []
        drops = np.where(np.isfinite(self.solution.drop), self.solution.drop, np.inf)
        masked = np.where(over, drops, -np.inf)
        worst, column_of = masked.max(axis=1), masked.argmax(axis=1)
        tech = next(iter(self.base.values())).tech
        groups = group_cells(self.inst_box, cells, int(settings.group_um * tech.dbu))
        groups = [members[np.argsort(-worst[members], kind="stable")] for members in groups]
        groups.sort(key=lambda members: -worst[members[0]])
        self.log(f"proof: {len(cells)} cells over budget in {len(groups)} groups")
        self._admit(extra, pairs)

        # candidates on the paths of the groups proved
        proved = groups[:settings.proof_groups]
        chosen = set(self.chosen)
        blocked = self._blocked()
        # a candidate refused for any reason but slack (a reroute that failed) is not legal metal
        pool = [key for key in self.order if key not in chosen and key not in blocked
                and self.refused.get(key, "timing") == "timing"]
        paths = self._paths([self._thin(members) for members in proved], over, pool)
        on_path = list(dict.fromkeys(key for path in paths for key in path))
        if pairs is not None and self.admitted.intersection(on_path):
            self._pair(on_path, pairs)
            blocked = self._blocked()
        on_path = [key for key in on_path if key not in blocked]
        self._stamp_all(on_path)
        on_path = [key for key in on_path if self._stamp(key).attached > 0]
        usable = set(on_path)
        benefit = self._group_benefits(proved, over, on_path)
        row = {key: number for number, key in enumerate(on_path)}

        # proof states, one for each group; its cells split by verdict
        proofs, states, column = [], {}, {}
        for number, members in enumerate(groups):
            if number >= len(proved):
                before, at = self._worst_of(self.solution.drop, members, over)
                proofs.append(Proof(len(proofs) + 1, members, "unproved", before, before, before, budget, 0,
                                    scenario=self.scenarios[at], cell_before_v=worst[members],
                                    cell_proof_v=worst[members].copy()))
                continue
            path = [key for key in paths[number] if key in usable]
            score = {key: benefit[row[key], number] / self.cost[key] for key in path}
            kinds = {key: self._kind(key) for key in path}
            allowed = self._state([key for key in path if kinds[key] in ("free", "reroute")], score)
            taken = set(allowed)
            state = allowed + self._state([key for key in path if key not in taken], score, allowed, budgets=False)
            # allowed alone, but over a coupling budget once the allowed ones before it count
            kinds.update({key: "coupling" for key in state if key not in taken and kinds[key] in ("free", "reroute")})
            drop = self._proof_drop(state, states, exact)
            allowed_drop = drop if len(allowed) == len(state) else self._proof_drop(allowed, states, exact)
            in_proof = self._cell_worst(drop, members)
            in_allowed = self._cell_worst(allowed_drop, members)
            verdicts = np.where(in_proof > budget, "unfixable", np.where(in_allowed > budget, "timing", "fixable"))
            trade, reverts = self._trade([key for key in state if key not in taken])
            for verdict in ("unfixable", "timing", "fixable"):
                mine = members[verdicts == verdict]
                if not len(mine):
                    continue
                before, at = self._worst_of(self.solution.drop, mine, over)
                proof = Proof(len(proofs) + 1, mine, verdict, before, float(in_proof[verdicts == verdict].max()),
                              float(in_allowed[verdicts == verdict].max()), budget, len(state),
                              scenario=self.scenarios[at], state=state, allowed=allowed,
                              kinds={kind: sum(kinds[key] == kind for key in state) for kind in KINDS},
                              kind_of={key: kinds[key] for key in state},
                              ripping=sum(bool(self.candidates[key].rips) for key in state),
                              cell_before_v=worst[mine], cell_proof_v=drop[mine, column_of[mine]],
                              trade=trade if verdict == "timing" else [], reverts=reverts if verdict == "timing" else [])
                column[proof.group] = number
                proofs.append(proof)

        # allowed metal that fixes cells is kept for real
        fixable = [proof for proof in proofs if proof.verdict == "fixable"
                   and not any(self.candidates[key].rips for key in proof.allowed)]
        if fix and fixable:
            wanted = list(dict.fromkeys(key for proof in fixable for key in proof.allowed))
            columns = [column[proof.group] for proof in fixable]
            score = {key: benefit[row[key], columns].sum() / self.cost[key] for key in wanted}
            added = self._fix([proof.instances for proof in fixable], wanted, score)
            for proof in fixable:
                if added and self._worst_of(self.solution.drop, proof.instances, None)[0] <= budget:
                    proof.verdict = "fixed"
                    proof.added = [key for key in added if key in set(proof.allowed)]
        for proof in proofs[:settings.proof_log]:
            self.log(self._proof_line(proof))
        verdicts = {}
        for proof in proofs:
            verdicts[proof.verdict] = verdicts.get(proof.verdict, 0) + 1
        self.log("proof verdicts: " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(verdicts.items())))
        return proofs

    def worst_with(self, keys, members):
        """The members' worst drop in volts over every scenario once keys are added to the current state, built as
        the judge's solver builds it."""
        return self._worst_of(self._proof_drop(list(keys), {}, True), members, None)[0]

    def _proof_line(self, proof):
        head = (f"proof {proof.group}: {len(proof.instances)} cells, worst {1e3 * proof.before_v:.2f} mV in "
                f"{proof.scenario} at cell {int(proof.instances[0])}")
        if proof.verdict == "unproved":
            return f"{head}; not proved, beyond the {self.settings.proof_groups} worst groups"
        if not proof.state:
            return (f"{head}; no legal candidate lies on their current path, so the drop stays "
                    f"{1e3 * proof.proof_v:.2f} mV: {proof.verdict}")
        kinds = ", ".join(f"{count} {kind}" for kind, count in proof.kinds.items() if count)
        return (f"{head}; proof state {1e3 * proof.proof_v:.2f} mV with {proof.path} candidates ({kinds}), "
                f"{1e3 * proof.allowed_v:.2f} mV with the {len(proof.allowed)} allowed ones: {proof.verdict}")

    def _admit(self, extra, pairs):
        fresh = [candidate for candidate in extra if candidate.id not in self.candidates and candidate.net in self.base]
        for candidate in fresh:
            self.candidates[candidate.id] = candidate
            self.order.append(candidate.id)
            self.cost[candidate.id] = self._cost(candidate)
            self.conflict[candidate.id] = set()
            self.admitted.add(candidate.id)
        if fresh and pairs is None:
            boxed = self._conflicts({})
            for candidate in fresh:
                for other in boxed[candidate.id]:
                    self.conflict[candidate.id].add(other)
                    self.conflict[other].add(candidate.id)

    def _pair(self, keys, pairs):
        members = list(dict.fromkeys(list(self.chosen) + list(keys)))
        for first, second in pairs([self.candidates[key] for key in members]):
            self.conflict[members[first]].add(members[second])
            self.conflict[members[second]].add(members[first])

    def _blocked(self):
        blocked = set()
        for key in self.chosen:
            blocked |= self.conflict[key]
        return blocked

    def _thin(self, members):
        """The members whose paths are traced: worst first, each group_um from those before it on either axis,
        at most trace_cells."""
        boxes = self.inst_box[members]
        centre = (boxes[:, :2] + boxes[:, 2:]) / 2
        reach = self.settings.group_um * next(iter(self.base.values())).tech.dbu
        taken = []
        for index in range(len(members)):
            if taken and (np.abs(centre[taken] - centre[index]).max(axis=1) < reach).any():
                continue
            taken.append(index)
            if len(taken) >= self.settings.trace_cells:
                break
        return members[taken]

    def _kind(self, key):
        """free, reroute (its stacks rip nets outside the slack guard), guard (refused by the slack guard),
        coupling (over a coupling budget beside the chosen metal) or reverted (taken out after re-timing)."""
        candidate = self.candidates[key]
        if key in self.reverted or key in self.reverted_before:
            return "reverted"
        if self.refused.get(key) == "timing" or self._beside(candidate):
            return "guard"
        if self._over_budget(key):
            return "coupling"
        return "reroute" if candidate.rips else "free"

    def _state(self, keys, score, start=(), budgets=True):
        """The keys, best score first, that conflict with none taken before them or in start and, with
        budgets, keep every coupling budget together with start."""
        blocked, pending = set(), {}
        for key in start:
            blocked |= self.conflict[key]
            if budgets:
                self._add_pending(key, pending)
        taken = []
        for key in sorted(dict.fromkeys(keys), key=lambda key: -score[key]):
            if key in blocked or (budgets and self._over_budget(key, pending)):
                continue
            taken.append(key)
            blocked |= self.conflict[key]
            if budgets:
                self._add_pending(key, pending)
        return taken

    def _over_budget(self, key, pending=None):
        """True when the candidate, with the chosen ones and those pending, brings a guarded net to its coupling
        budget or beyond."""
        for net, length in self.candidates[key].neighbours.items():
            if net in self.guarded and self.coupled.get(net, 0.0) + (pending or {}).get(net, 0.0) + length \
                    >= self._budget(net):
                return True
        return False

    def _proof_drop(self, keys, states, exact):
        """Instance drops [instances, S] of the current state with keys added (cached by the set of keys)."""
        if not keys:
            return self.solution.drop
        found = tuple(sorted(keys))
        if found not in states:
            solution = self._solution_for(self._networks_for(self.chosen + list(keys))) if exact else self._with(keys)
            states[found] = solution.drop.copy()
        return states[found]

    def _trade(self, keys):
        """The guarded nets that the metal of keys touches, as Trade records, most coupled length first, and
        the numbers of the reverts that took any of it out."""
        found = {}
        for key in keys:
            candidate = self.candidates[key]
            for net, length in candidate.neighbours.items():
                if net in self.guarded:
                    found.setdefault(net, [0.0, False])[0] += float(length)
            for net in candidate.rips:
                if net in self.guarded:
                    found.setdefault(net, [0.0, False])[1] = True
        trade = [Trade(net, self.slack.get(net), added, ripped, self._budget(net), self.coupled.get(net, 0.0))
                 for net, (added, ripped) in found.items()]
        trade.sort(key=lambda entry: (-entry.added_um, entry.net))
        return trade, sorted({self.reverted[key] for key in keys if key in self.reverted})

    def _paths(self, groups, over, pool):
        """For each group of cells, the pool candidates whose metal meets the grown current path of one of its
        cells on the candidate's net."""
        settings = self.settings
        tech = next(iter(self.base.values())).tech
        grow = int(settings.path_grow_um * tech.dbu)
        tracers = [members[over[members].any(axis=1)] for members in groups]
        boxes = {net: np.array([[0, *(self.candidates[key].region or _box_of(self.candidates[key]))] for key in pool
                                if self.candidates[key].net == net], np.int64).reshape(-1, 5) for net in self.base}
        keys = {net: [key for key in pool if self.candidates[key].net == net] for net in self.base}
        result = [set() for _ in groups]
        for net in self.solution.nets:
            if not keys[net]:
                continue
            network = self.networks[net]
            solver_ = self.solution.solvers[net]
            cells = np.concatenate(tracers)
            owner = np.concatenate([np.full(len(cells_), number) for number, cells_ in enumerate(tracers)])
            nodes = network.inst_node[cells]
            usable = nodes >= 0
            for start in range(0, len(cells), 32):
                chunk = np.flatnonzero(usable[start:start + 32]) + start
                if len(chunk) == 0:
                    continue
                unit = np.zeros((network.nodes, len(chunk)))
                unit[nodes[chunk], np.arange(len(chunk))] = 1.0
                potential = np.nan_to_num(solver_.solve_nodes(unit))
                flow = network.edge_g[:, None] * np.abs(potential[network.edge_a] - potential[network.edge_b])
                # the grown branches of every traced cell of the chunk, in one index
                branches, columns = np.nonzero(flow >= settings.path_share)
                if len(branches) == 0:
                    continue
                a, b = network.xy[network.edge_a[branches]], network.xy[network.edge_b[branches]]
                path = np.column_stack([np.zeros(len(branches), np.int64), np.minimum(a[:, 0], b[:, 0]) - grow,
                                        np.minimum(a[:, 1], b[:, 1]) - grow, np.maximum(a[:, 0], b[:, 0]) + grow,
                                        np.maximum(a[:, 1], b[:, 1]) + grow])
                met, rect = _RectIndex(path, max(grow, 1) * 4).overlapping(boxes[net])
                groups_met = owner[chunk[columns[rect]]]
                for group in np.unique(groups_met).tolist():
                    result[group].update(keys[net][index] for index in np.unique(met[groups_met == group]).tolist())
        return [[key for key in pool if key in found] for found in result]

    def _group_benefits(self, groups, over, keys):
        """First-order benefit [keys, groups] of each candidate to the summed drop of each group's cells
        in the scenarios where they are over budget."""
        solution = self.solution
        width = len(groups) * len(self.scenarios)
        gradient = np.zeros((len(self.inst_box), width))
        for number, members in enumerate(groups):
            for column in range(len(self.scenarios)):
                gradient[members, number * len(self.scenarios) + column] = over[members, column]
        adjoint = ranking.adjoints(solution, {net: gradient for net in solution.nets})
        result = np.zeros((len(keys), len(groups)))
        for row, key in enumerate(keys):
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

    def _cell_worst(self, drop, members):
        """Each member's worst drop in volts over every scenario."""
        return np.where(np.isfinite(drop[members]), drop[members], np.inf).max(axis=1)

    def _worst_of(self, drop, members, over):
        """(worst drop in volts, scenario column) of the members, over the scenarios in which each is over
        budget when over is given."""
        drops = np.where(np.isfinite(drop[members]), drop[members], np.inf)
        if over is not None:
            drops = np.where(over[members], drops, -np.inf)
        column = int(np.argmax(drops.max(axis=0)))
        return float(drops[:, column].max()), column

    def _fix(self, groups, keys, score):
        """Keep the shortest prefix of keys, best score first and within the coupling budgets, that brings every
        group under budget (found by bisection); returns the candidates kept, none if even all of them fail."""
        ranked = self._state(keys, score)
        budget = self.settings.budget_v

        def fixed(count):
            trial = self._with(ranked[:count])
            return all(self._worst_of(trial.drop, members, None)[0] <= budget for members in groups)

        if not ranked or not fixed(len(ranked)):
            return []
        low, high = 1, len(ranked)
        while low < high:
            middle = (low + high) // 2
            if fixed(middle):
                high = middle
            else:
                low = middle + 1
        added = ranked[:high]
        self.chosen = self.chosen + added
        self._solve()
        self.best = list(self.chosen)
        self._count_coupling()
        return added


_SHARED = {}

# key of the nets that pending candidates rip, beside the coupled lengths
RIPS = "\0rips"


def _millivolts(values):
    return [round(1e3 * float(value), 6) for value in np.nan_to_num(np.asarray(values, float), nan=0.0, posinf=0.0,
                                                                    neginf=0.0)]


def _stamp_job(keys):
    networks, candidates = _SHARED["networks"], _SHARED["candidates"]
    return [(key, networks[candidates[key].net].stamp(candidates[key])) for key in keys]


def _box_of(candidate):
    boxes = [strap.box for strap in candidate.straps] + [(via.at[0], via.at[1], via.at[0], via.at[1])
                                                         for via in candidate.vias]
    if not boxes:
        return (0, 0, 0, 0)
    boxes = np.array(boxes)
    return (int(boxes[:, 0].min()), int(boxes[:, 1].min()), int(boxes[:, 2].max()), int(boxes[:, 3].max()))


def _layer_of(candidate):
    return candidate.straps[0].layer if candidate.straps else None


def _width_of(candidate):
    if not candidate.straps:
        return 0
    x0, y0, x1, y1 = candidate.straps[0].box
    return min(x1 - x0, y1 - y0)


def _covers(wide, narrow):
    """True where the wide strap runs at least the whole length of the narrow one, so a swap loses no reach."""
    if not wide.straps or not narrow.straps:
        return False
    (a0, b0, a1, b1), (c0, d0, c1, d1) = wide.straps[0].box, narrow.straps[0].box
    if a1 - a0 > b1 - b0:
        return a0 <= c0 and a1 >= c1
    return b0 <= d0 and b1 >= d1
