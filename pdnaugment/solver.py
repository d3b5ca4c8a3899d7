"""Static drop of every scenario on both supply nets."""

from dataclasses import dataclass, field

import numpy as np
from scipy.sparse.linalg import splu


# an instance on a part of the grid that no feed reaches counts as this drop
FLOATING_V = 1.0


class SolveError(RuntimeError):
    """A network whose matrix cannot be factorised."""


class NetSolver:
    """One factorisation of a network's conductance matrix over its free nodes (feed and floating nodes left out).

    Drops are in volts below the feed voltage (power net) or above zero (ground net), currents in amperes.
    Both come out of the same matrix, so one solve serves either net.
    """

    def __init__(self, network):
        self.network = network
        floating = network.floating()
        free = ~network.fixed & ~floating
        self.free = np.flatnonzero(free)
        self.floating = floating
        matrix = network.laplacian()[self.free][:, self.free].tocsc()
        try:
            self.factor = splu(matrix, permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                               options={"SymmetricMode": True})
        except RuntimeError as error:
            raise SolveError(f"{network.net}: {error}") from error

    def solve_nodes(self, injected):
        """Node drops [nodes, S] in volts for currents [nodes, S] in amperes drawn at each node."""
        injected = np.asarray(injected, float)
        single = injected.ndim == 1
        injected = injected.reshape(len(injected), -1)
        drops = np.zeros_like(injected)
        if len(self.free):
            drops[self.free] = self.factor.solve(np.ascontiguousarray(injected[self.free]))
        drops[self.floating] = np.nan
        return drops[:, 0] if single else drops

    def node_currents(self, currents):
        """Currents [nodes, S] in amperes at the nodes where the instances draw currents [instances, S]."""
        currents = np.asarray(currents, float).reshape(len(self.network.inst_node), -1)
        tapped = self.network.inst_node >= 0
        injected = np.zeros((self.network.nodes, currents.shape[1]))
        np.add.at(injected, self.network.inst_node[tapped], currents[tapped])
        return injected

    def instance_drops(self, node_drops, currents):
        """Drop [instances, S] at each instance in volts; NaN without a pin on the net, inf on a floating part."""
        if not hasattr(self, "_tapped"):
            node = self.network.inst_node
            self._tapped = np.flatnonzero(node >= 0)
            self._tap_node = node[self._tapped]
            self._tap_ohms = self.network.inst_ohms[self._tapped, None]
            self._stranded = self._tapped[self.floating[self._tap_node]]
        currents = np.asarray(currents, float).reshape(len(self.network.inst_node), -1)
        drops = np.full(currents.shape, np.nan)
        drops[self._tapped] = node_drops[self._tap_node] + currents[self._tapped] * self._tap_ohms
        if len(self._stranded):
            drops[self._stranded] = np.inf
        return drops


def scenario_currents(scenarios, names):
    """(scenario names, currents [instances, S] in amperes) from {scenario: currents}, each a dict by instance
    name or an array in snapshot instance order."""
    names = [str(name) for name in names]
    lookup = {name: number for number, name in enumerate(names)}
    order = list(scenarios)
    matrix = np.zeros((len(names), len(order)))
    for column, scenario in enumerate(order):
        values = scenarios[scenario]
        if isinstance(values, dict):
            unknown = [name for name in values if name not in lookup]
            if unknown:
                raise KeyError(f"scenario {scenario} names unknown instances, such as {unknown[0]}")
            for name, amps in values.items():
                matrix[lookup[name], column] = amps
        else:
            values = np.asarray(values, float).reshape(-1)
            if len(values) != len(names):
                raise ValueError(f"scenario {scenario} has {len(values)} currents for {len(names)} instances")
            matrix[:, column] = values
    return order, matrix


@dataclass
class Solution:
    """Drops of every scenario in volts.

    ``net_drop[net]`` is [instances, S], the drop of each instance on that net (power: below nominal, ground:
    above zero), ``node_drop[net]`` the same for every node, and ``drop`` their sum, the instance drop that a
    cell sees. ``counted`` marks the instances that the worst figures cover.
    """

    scenarios: list
    power: str
    ground: str
    currents: np.ndarray
    node_drop: dict
    net_drop: dict
    counted: np.ndarray
    standard: np.ndarray
    solvers: dict = field(default=None, repr=False)

    @property
    def drop(self):
        """Instance drop [instances, S] in volts: power drop plus ground rise."""
        if getattr(self, "_drop", None) is None:
            self._drop = self.net_drop[self.power] + self.net_drop[self.ground]
        return self._drop

    def forget(self):
        """Drop cached sums after net_drop was replaced."""
        self._drop = None

    @property
    def nets(self):
        """(power net, ground net) names."""
        return (self.power, self.ground)

    def worst(self, net=None):
        """(worst drop [S] in volts, instance index [S]) on one net, or of the instance drop when net is None.
        An instance on a floating part of the grid counts as FLOATING_V."""
        values = self.drop if net is None else self.net_drop[net]
        masked = np.where(self.counted[:, None] & ~np.isnan(values), values, -np.inf)
        masked = np.minimum(masked, FLOATING_V)
        index = np.argmax(masked, axis=0)
        return masked[index, np.arange(masked.shape[1])], index

    def over(self, limit, standard_only=True):
        """Instances [instances, S] whose drop exceeds limit (volts), standard cells only by default."""
        mask = self.counted & (self.standard if standard_only else True)
        values = np.where(np.isnan(self.drop), -np.inf, self.drop)
        return (values > limit) & mask[:, None]

    def excess(self, limit, members=None):
        """Total drop beyond limit in volts over the given instances (default every counted standard cell) [S];
        an instance on a floating part of the grid counts as FLOATING_V."""
        members = self.counted & self.standard if members is None else members
        values = np.where(np.isnan(self.drop), 0.0, np.where(np.isinf(self.drop), FLOATING_V, self.drop))
        return np.maximum(values[members] - limit, 0.0).sum(axis=0)

    def figures(self, budget):
        """Per-scenario figures in millivolts: worst drop per net, worst instance drop, cells over budget (volts)."""
        result = {}
        over = self.over(budget)
        for column, scenario in enumerate(self.scenarios):
            entry = {}
            for net in self.nets:
                value, index = self.worst(net)
                entry[f"worst_{net}_mv"] = round(1e3 * float(value[column]), 4)
            value, index = self.worst()
            entry["worst_instance_mv"] = round(1e3 * float(value[column]), 4)
            entry["worst_instance"] = int(index[column])
            entry["cells_over_budget"] = int(over[:, column].sum())
            result[scenario] = entry
        return result


def split_nets(networks):
    """(power network, ground network) of a {name: Network} pair."""
    power = [network for network in networks.values() if network.power]
    ground = [network for network in networks.values() if not network.power]
    if len(power) != 1 or len(ground) != 1:
        raise ValueError("give exactly one power and one ground network")
    return power[0], ground[0]


def default_counted(currents, macro):
    """Instances that the worst figures cover: every macro and every cell that draws current in some scenario."""
    return np.asarray(macro, bool) | (np.abs(currents) > 0).any(axis=1)


def solve(networks, currents, scenarios, counted, standard, solvers=None):
    """Solution of every scenario on both nets with one factorisation per net.

    networks: {name: Network}; currents: [instances, S] in amperes (see scenario_currents); counted and
    standard: bool [instances]. Factorisations in solvers ({net: NetSolver}) are reused when given.
    """
    power, ground = split_nets(networks)
    solvers = dict(solvers or {})
    node_drop, net_drop = {}, {}
    for network in (power, ground):
        solver = solvers.get(network.net)
        if solver is None or solver.network is not network:
            solver = solvers[network.net] = NetSolver(network)
        drops = solver.solve_nodes(solver.node_currents(currents))
        node_drop[network.net] = drops
        net_drop[network.net] = solver.instance_drops(drops, currents)
    return Solution(scenarios=list(scenarios), power=power.net, ground=ground.net, currents=currents,
                    node_drop=node_drop, net_drop=net_drop, counted=np.asarray(counted, bool),
                    standard=np.asarray(standard, bool), solvers=solvers)
