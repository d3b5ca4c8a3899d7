"""Objective of the selection, its adjoint sensitivities and single-candidate evaluation."""

from dataclasses import dataclass

import numpy as np

from .solver import FLOATING_V


@dataclass
class Objective:
    """Smooth objective in volts over every scenario.

    J = sum over scenarios and active instances of hinge(drop - target)
        + max_weight * sum over scenarios and nets of softmax(drop of the counted instances on that net)

    where drop is the instance drop (power drop plus ground rise), hinge(x) = hinge_v * log(1 + exp(x / hinge_v))
    and softmax(d) = softness_v * log(sum exp(d / softness_v)). target, hinge_v and softness_v are in volts.
    """

    target: float
    max_weight: float = 10.0
    hinge_v: float = 0.2e-3
    softness_v: float = 0.5e-3

    def evaluate(self, solution, active=None):
        """(J in volts, {net: dJ/d(instance drop on that net) [instances, S]}, parts {"excess", "maxima"}).

        An instance on a floating part of the grid adds hinge(FLOATING_V - target), and FLOATING_V to the
        maximum of its net, with no gradient.
        """
        active = solution.counted & solution.standard if active is None else np.asarray(active, bool)
        total = solution.drop
        usable = active[:, None] & np.isfinite(total)
        floating = active[:, None] & np.isinf(total)
        excess = np.where(usable, (total - self.target) / self.hinge_v, -np.inf)
        hinge = self.hinge_v * np.logaddexp(0.0, excess)
        slope = np.where(usable, 0.5 * (1.0 + np.tanh(0.5 * np.where(usable, excess, 0.0))), 0.0)
        value_excess = float(hinge[usable].sum())
        value_excess += float(floating.sum()) * self.hinge_v * np.logaddexp(0.0, (FLOATING_V - self.target) / self.hinge_v)
        gradients = {net: slope.copy() for net in solution.nets}
        value_max = 0.0
        for net in solution.nets:
            drops = solution.net_drop[net]
            member = solution.counted[:, None] & np.isfinite(drops)
            scaled = np.where(member, drops / self.softness_v, -np.inf)
            peak = scaled.max(axis=0)
            peak = np.where(np.isfinite(peak), peak, 0.0)
            weights = np.exp(scaled - peak)
            sums = weights.sum(axis=0)
            value_max += float(np.sum(self.softness_v * (peak + np.log(np.maximum(sums, 1e-300)))))
            value_max += FLOATING_V * float((solution.counted[:, None] & np.isinf(drops)).any(axis=0).sum())
            gradients[net] += self.max_weight * weights / np.maximum(sums, 1e-300)
        value = value_excess + self.max_weight * value_max
        return value, gradients, {"excess": value_excess, "maxima": value_max}


def adjoints(solution, gradients):
    """Adjoint node values {net: [nodes, S]} (volts per ampere of objective gradient) for {net: dJ/d drop}."""
    result = {}
    for net in solution.nets:
        solver = solution.solvers[net]
        result[net] = np.nan_to_num(solver.solve_nodes(solver.node_currents(gradients[net])))
    return result


def first_order(stamps, nets, solution, adjoint):
    """Predicted decrease of J in volts for each stamp at zero added conductance (positive is better).

    stamps and nets are parallel lists (the net each stamp's candidate belongs to). A stamp's ports are node
    numbers of the base network, which an extended network keeps.
    """
    benefit = np.zeros(len(stamps))
    for number, (stamp, net) in enumerate(zip(stamps, nets)):
        if stamp is None or stamp.attached == 0 or len(stamp.ports) == 0:
            continue
        drops = np.nan_to_num(solution.node_drop[net][stamp.ports])
        weights = adjoint[net][stamp.ports]
        drop_at = stamp.weights @ drops
        adjoint_at = stamp.weights @ weights
        benefit[number] = float(np.sum(adjoint_at * (stamp.first_order @ drop_at)))
    return benefit


def woodbury(solution, net, stamps, chunk=256):
    """New node drops [nodes, S] of one net for each stamp added alone, exact for a stamp made on this network.

    Uses (A + P'KP)^-1 = A^-1 - A^-1 P' (I + K P A^-1 P')^-1 K P A^-1 with the existing factorisation, one
    solve per port, chunk ports at a time. Ports on feed or floating nodes drop out, since their drop is held.
    Yields the results in the order of stamps.
    """
    solver = solution.solvers[net]
    network = solver.network
    usable = ~network.fixed & ~solver.floating
    base = np.nan_to_num(solution.node_drop[net])
    start = 0
    while start < len(stamps):
        end, columns = start, set()
        while end < len(stamps) and (end == start or len(columns) < chunk):
            stamp = stamps[end]
            if stamp is not None and len(stamp.ports):
                columns |= {int(node) for node in stamp.ports[usable[stamp.ports]]}
            end += 1
        columns = sorted(columns)
        position = {node: number for number, node in enumerate(columns)}
        unit = np.zeros((network.nodes, len(columns)))
        unit[columns, np.arange(len(columns))] = 1.0
        responses = np.nan_to_num(solver.solve_nodes(unit)) if columns else unit
        for stamp in stamps[start:end]:
            keep = np.flatnonzero(usable[stamp.ports]) if stamp is not None and len(stamp.ports) else []
            if len(keep) == 0:
                yield base
                continue
            nodes = stamp.ports[keep]
            matrix = stamp.exact[np.ix_(keep, keep)]
            block = responses[:, [position[int(node)] for node in nodes]]
            inner = np.eye(len(nodes)) + matrix @ block[nodes]
            yield base - block @ np.linalg.solve(inner, matrix @ base[nodes])
        start = end


def trials(solution, stamps, nets):
    """A Solution for each stamp added alone (exact for stamps made on the solved network, see woodbury)."""
    outcome = [None] * len(stamps)
    for net in solution.nets:
        chosen = [number for number, owner in enumerate(nets) if owner == net]
        if not chosen:
            continue
        solver = solution.solvers[net]
        for number, drops in zip(chosen, woodbury(solution, net, [stamps[number] for number in chosen])):
            outcome[number] = _replace(solution, net, drops, solver.instance_drops(drops, solution.currents))
    return outcome


def _replace(solution, net, node_drops, inst_drops):
    from copy import copy

    trial = copy(solution)
    trial.node_drop = dict(solution.node_drop, **{net: node_drops})
    trial.net_drop = dict(solution.net_drop, **{net: inst_drops})
    return trial
