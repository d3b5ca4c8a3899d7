"""Types shared between the geometry, the network and the driver."""

from dataclasses import dataclass, field


@dataclass(frozen=True)
class Strap:
    net: str
    layer: str
    box: tuple  # (x0, y0, x1, y1) in database units


@dataclass(frozen=True)
class Via:
    net: str
    via: str  # a via definition of the run or of the technology
    at: tuple  # (x, y) in database units
    bottom: str  # lower metal layer
    top: str  # upper metal layer
    cuts: int  # cut count, for its resistance


@dataclass
class Candidate:
    id: str
    net: str
    straps: list  # of Strap
    vias: list  # of Via; every tie to the net's grid, stacks included
    via_defs: list = field(default_factory=list)  # change-list via_def records that the vias need
    rips: list = field(default_factory=list)  # signal nets that a stack would rip
    neighbours: dict = field(default_factory=dict)  # signal net: coupling length in um beside the straps
    tracks: int = 0  # routing tracks taken, for the cost
    region: tuple = ()  # bounding box, for grouping by hot spot
    tie_points: list = field(default_factory=list)  # (x, y) of each tie; a stack is one tie
    shapes: list = field(default_factory=list)  # (level, x0, y0, x1, y1) of added metal (strap, landings), for conflicts
    cuts: list = field(default_factory=list)  # (cut level, x0, y0, x1, y1) of all added cuts, for conflicts
    beside: dict = field(default_factory=dict)  # signal net: um that its reroutes' new wiring runs beside

    @property
    def ties(self):
        return len(self.tie_points) if self.tie_points else len(self.vias)
