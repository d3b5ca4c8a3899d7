"""Reroutes of the signal nets that chosen via stacks displace, and their restoration after a revert."""

import json
import re
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import odb as children

# change-list wiring of a net, as pdnaugment/odb/apply.py encodes and decodes it
Wiring = list


class RerouteError(RuntimeError):
    """A router session that could not run at all (no result, a crash, a time-out on every retry)."""


@dataclass
class Outcome:
    """What one round's reroutes gave.

    wiring maps each rerouted net to its whole new wiring as change-list steps, and owner maps it to the
    candidate that holds its ``reroute`` record (the first chosen candidate that rips it, or for a net that a
    session error named, the first candidate of the group being routed). failed maps each net that could not be
    routed clean to the reason, and dropped lists the candidates dropped for it, in the order chosen. beside maps
    a candidate to the signal nets that its reroutes' new wiring runs beside, with the parallel length in um.
    shapes and cuts map each rerouted net to its new metal [(level, x0, y0, x1, y1)] and cuts
    [(cut level, x0, y0, x1, y1)] in database units, for the conflicts of later rounds. via_defs holds the
    change-list via_def records of block vias that the router made. calls counts router sessions, retries
    included, and seconds their wall time. markers lists the checker's markers that decided a failure, and
    retries the session errors that were retried in smaller groups.
    """

    wiring: dict = field(default_factory=dict)
    owner: dict = field(default_factory=dict)
    failed: dict = field(default_factory=dict)
    dropped: list = field(default_factory=list)
    beside: dict = field(default_factory=dict)
    calls: int = 0
    seconds: float = 0.0
    shapes: dict = field(default_factory=dict)
    cuts: dict = field(default_factory=dict)
    via_defs: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    retries: list = field(default_factory=list)
    checked: list = field(default_factory=list)

    def records(self):
        """The ``reroute`` records of the kept nets, grouped by owner in the order of owner's first net."""
        found = []
        for net in self.wiring:
            found.append({"type": "reroute", "net": net, "candidate": self.owner[net], "wiring": self.wiring[net]})
        return found


@dataclass
class Restoration:
    """What a revert leaves to do before its state is accepted.

    restored lists the nets that are back on their input wiring, reroute the nets whose kept new wiring now
    conflicts with restored wiring and must be routed again, and reverted the candidates reverted as well because
    their metal conflicts with restored wiring. windows are the boxes, in database units, over which the
    router's checker must run before the state is accepted.
    """

    restored: list = field(default_factory=list)
    reroute: list = field(default_factory=list)
    reverted: list = field(default_factory=list)
    windows: list = field(default_factory=list)


def ripped_nets(chosen):
    """{net: [candidate ids that rip it, in the order chosen]} over the chosen candidates."""
    found = {}
    for candidate in chosen:
        for net in candidate.rips:
            found.setdefault(net, []).append(candidate.id)
    return found


def groups(chosen):
    """Sets of candidate ids that rip a common net, joined transitively; candidates that rip nothing are left
    out. A group is reverted as one, since its members' stacks all stand only with the same new wiring."""
    parent = {}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for candidate in chosen:
        if candidate.rips:
            parent.setdefault(candidate.id, candidate.id)
    for ids in ripped_nets(chosen).values():
        for other in ids[1:]:
            a, b = root(ids[0]), root(other)
            if a != b:
                parent[b] = a
    found = {}
    for candidate in chosen:
        if candidate.id in parent:
            found.setdefault(root(candidate.id), set()).add(candidate.id)
    return list(found.values())


def group_of(chosen, keys):
    """Every chosen candidate id in a group with one of keys, keys included."""
    keys = set(keys)
    result = set(keys)
    for group in groups(chosen):
        if group & keys:
            result |= group
    return result


def route(odb_path, chosen, guarded, folder, *, threads=6, timeout_s=600.0, log=None, lefs=None, keep=None,
          check=(), max_calls=8, smallest=1):
    """Reroute every net that the chosen candidates rip, on the database at odb_path.

    odb_path is the round's database with the chosen straps and vias applied; its DEF must stand beside it
    (apply.py writes both), since a router session read from the .odb crashes. Each call reads the DEF into a
    scratch session (pdnaugment/odb/reroute.py) in which every net that is not routed is held as special wiring
    and the tracks beside the guarded nets are blocked by routing obstructions, routes the nets globally and in
    detail, and runs the router's checker over the windows that the new wiring touches. A net with a marker of
    its own, or left unrouted, fails: the candidates that rip it are dropped, their straps and vias are taken out
    of the scratch session, the net keeps its old wiring, and the remaining nets are routed again. A session
    error such as DRT-1231 is retried in smaller groups, each group routed on top of the wiring of the groups
    before it, and the nets whose pins the error names are ripped with the group. Nothing is written into
    odb_path: the driver splices the outcome by adding its ``reroute`` records to the change list.

    guarded is the set of net names whose neighbouring tracks are blocked. keep {net: steps} is wiring to set
    before routing (reroutes of earlier rounds that stand). check lists extra windows (x0, y0, x1, y1) in
    database units for the checker, such as those of restored wiring. lefs are the LEF files that the database
    was read with, technology first. At most max_calls sessions are started. Returns an Outcome.
    """
    raise NotImplementedError


def restore(reverted, chosen, kept, input_shapes, candidate_shapes, rules, *, log=None):
    """Restore the wiring of a revert, as the specification's "Restoring wiring after a revert" asks.

    reverted are the candidate ids taken out, chosen the candidates that stay, kept {net: (owner id, shapes)}
    the new wiring of the reroutes that stood before the revert, input_shapes {net: [(level, x0, y0, x1, y1)]}
    each ripped net's wiring in the input, candidate_shapes {candidate id: metal rows} the metal of the chosen
    candidates, and rules the snapshot whose layers give the spacing rules. A net ripped only by reverted
    candidates goes back to its input wiring, which is checked against the current occupancy: a kept reroute
    whose new wiring breaks a rule against it is routed again, and a chosen candidate whose metal does is
    reverted with its group. The ties of the candidates that stay need no recount, because each ties to the
    input's own grid. Returns a Restoration, whose windows the next router session checks before the state is
    accepted.
    """
    raise NotImplementedError


def beside_lengths(net_shapes, neighbour_shapes, reach):
    """{other net: parallel length in database units} of the wiring net_shapes [(level, box)] beside the shapes
    of other nets on the same level within reach."""
    raise NotImplementedError
