"""Objective of the selection, its adjoint sensitivities and single-candidate evaluation."""

from copy import copy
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
    scales ({net: [S]}, optional) multiplies each net's softmax term in each scenario, so that the worst drops
    can be weighed relative to their start.
    """

    target: float
    max_weight: float = 10.0
    hinge_v: float = 0.2e-3
    softness_v: float = 0.5e-3
    scales: dict = None

    def evaluate(self, solution, active=None, gradient=True):
        """(J in volts, {net: dJ/d(instance drop on that net) [instances, S]}, parts {"excess", "maxima"});
        the gradients are None when gradient is False.

        An instance on a floating part of the grid adds hinge(FLOATING_V - target), and FLOATING_V to the
        maximum of its net, with no gradient. Terms below exp(-40) of their scale are left out.
        """
        active = solution.counted & solution.standard if active is None else np.asarray(active, bool)
        total = solution.drop
        scaled = (total - self.target) / self.hinge_v
        near = np.flatnonzero((active[:, None] & (scaled > -40.0) & np.isfinite(scaled)).ravel())
        values = scaled.ravel()[near]
        value_excess = self.hinge_v * float(np.logaddexp(0.0, values).sum())
        floating = int((active[:, None] & np.isinf(total)).sum())
        value_excess += floating * self.hinge_v * float(np.logaddexp(0.0, (FLOATING_V - self.target) / self.hinge_v))
        if gradient:
            slope = np.zeros(total.size)
            slope[near] = 0.5 * (1.0 + np.tanh(0.5 * values))
            slope = slope.reshape(total.shape)
        gradients = {} if gradient else None
        value_max = 0.0
        for net in solution.nets:
            drops = solution.net_drop[net]
            usable = solution.counted[:, None] & np.isfinite(drops)
            ratio = np.where(usable, drops, -np.inf) / self.softness_v
            peak = ratio.max(axis=0)
            peak = np.where(np.isfinite(peak), peak, 0.0)
            close = np.flatnonzero((ratio > peak - 40.0).ravel())
            columns = close % drops.shape[1]
            weights = np.exp(ratio.ravel()[close] - peak[columns])
            sums = np.bincount(columns, weights, minlength=drops.shape[1])
            scale = np.ones(drops.shape[1]) if not self.scales or net not in self.scales else \
                np.asarray(self.scales[net], float)
            value_max += float(np.sum(scale * self.softness_v * (peak + np.log(np.maximum(sums, 1e-300)))))
            value_max += FLOATING_V * float((solution.counted[:, None] & np.isinf(drops)).any(axis=0).sum())
            if gradient:
                gradients[net] = slope.copy()
                gradients[net].ravel()[close] += self.max_weight * scale[columns] * weights / np.maximum(sums[columns], 1e-300)
        value = value_excess + self.max_weight * value_max
        return value, gradients, {"excess": value_excess, "maxima": value_max}


def adjoints(solution, gradients):
    """Adjoint node values {net: [nodes, S]} (volts per ampere of objective gradient) for {net: dJ/d drop}."""
    result = {}
    for net in solution.nets:
        solver = solution.solvers[net]
        result[net] = np.nan_to_num(solver.solve_nodes(solver.node_currents(gradients[net])))
    return result


def _ports(stamp, net, maps):
    """The stamp's ports as nodes of the solved network, through maps ({net: base node -> node}) if given."""
    if maps is None or maps.get(net) is None:
        return stamp.ports
    return maps[net][stamp.ports]


def first_order(stamps, nets, solution, adjoint, maps=None):
    """Predicted decrease of J in volts for each stamp at zero added conductance (positive is better).

    stamps and nets are parallel lists (the net each stamp's candidate belongs to). A stamp's ports are nodes
    of the network it was made on; maps ({net: array}) carries them onto the solved network where that differs.
    """
    benefit = np.zeros(len(stamps))
    for number, (stamp, net) in enumerate(zip(stamps, nets)):
        if stamp is None or stamp.attached == 0 or len(stamp.ports) == 0:
            continue
        ports = _ports(stamp, net, maps)
        drops = np.nan_to_num(solution.node_drop[net][ports])
        weights = adjoint[net][ports]
        drop_at = stamp.weights @ drops
        adjoint_at = stamp.weights @ weights
        benefit[number] = float(np.sum(adjoint_at * (stamp.first_order @ drop_at)))
    return benefit


def _reduced(stamp, net, maps, usable):
    """(nodes, exact change matrix) of a stamp on the solved network: ports that map onto one node are
    summed, ports on feed or floating nodes dropped."""
    if stamp is None or len(stamp.ports) == 0:
        return np.zeros(0, np.int64), np.zeros((0, 0))
    ports = _ports(stamp, net, maps)
    nodes, inverse = np.unique(ports, return_inverse=True)
    merge = np.zeros((len(ports), len(nodes)))
    merge[np.arange(len(ports)), inverse] = 1.0
    matrix = merge.T @ stamp.exact @ merge
    keep = usable[nodes]
    return nodes[keep], matrix[np.ix_(keep, keep)]


def woodbury(solution, net, stamps, chunk=256, maps=None):
    """New node drops [nodes, S] of one net for each stamp added alone, exact for a stamp made on the solved
    network (nearly so through maps, see first_order).

    Uses (A + P'KP)^-1 = A^-1 - A^-1 P' (I + K P A^-1 P')^-1 K P A^-1 with the existing factorisation, one
    solve per port, chunk ports at a time. Ports on feed or floating nodes drop out, since their drop is held.
    Yields the results in the order of stamps.
    """
    solver = solution.solvers[net]
    network = solver.network
    usable = ~network.fixed & ~solver.floating
    base = np.nan_to_num(solution.node_drop[net])
    reduced = [_reduced(stamp, net, maps, usable) for stamp in stamps]
    start = 0
    while start < len(stamps):
        end, columns = start, set()
        while end < len(stamps) and (end == start or len(columns) < chunk):
            columns |= {int(node) for node in reduced[end][0]}
            end += 1
        columns = sorted(columns)
        position = {node: number for number, node in enumerate(columns)}
        unit = np.zeros((network.nodes, len(columns)))
        unit[columns, np.arange(len(columns))] = 1.0
        responses = np.nan_to_num(solver.solve_nodes(unit)) if columns else unit
        for nodes, matrix in reduced[start:end]:
            if len(nodes) == 0:
                yield base
                continue
            block = responses[:, [position[int(node)] for node in nodes]]
            inner = np.eye(len(nodes)) + matrix @ block[nodes]
            yield base - block @ np.linalg.solve(inner, matrix @ base[nodes])
        start = end


def trials(solution, stamps, nets, maps=None):
    """A Solution for each stamp added alone (exact for stamps made on the solved network, see woodbury)."""
    outcome = [None] * len(stamps)
    for net in solution.nets:
        chosen = [number for number, owner in enumerate(nets) if owner == net]
        if not chosen:
            continue
        solver = solution.solvers[net]
        for number, drops in zip(chosen, woodbury(solution, net, [stamps[number] for number in chosen], maps=maps)):
            outcome[number] = _replace(solution, net, drops, solver.instance_drops(drops, solution.currents))
    return outcome


def _replace(solution, net, node_drops, inst_drops):
    trial = copy(solution)
    trial.node_drop = dict(solution.node_drop, **{net: node_drops})
    trial.net_drop = dict(solution.net_drop, **{net: inst_drops})
    trial.forget()
    return trial
