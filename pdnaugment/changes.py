"""The change list (changes.jsonl): writing, reading, checking, and the hashes of a run's inputs."""

import hashlib
import json
import math
import os
from dataclasses import dataclass, field
from pathlib import Path

from . import __version__

FORMAT = 1
KINDS = ("header", "via_def", "strap", "via", "reroute")
FIELDS = {
    "header": ("format", "dbu", "input_sha256", "lef_sha256", "run_sha256", "budget_mv", "tool"),
    "via_def": ("name", "cut", "bottom", "top", "cut_size", "cut_spacing", "rows", "columns", "enclosure_bottom",
                "enclosure_top"),
    "strap": ("id", "candidate", "net", "layer", "box"),
    "via": ("id", "candidate", "net", "via", "at"),
    "reroute": ("net", "candidate", "wiring"),
}
# Lists written before version 2.0 lack these, and the list of an output with no edits has no decisions.
OPTIONAL = {"header": ("design", "die", "decisions")}
DECISIONS = ("round", "stop", "reverted", "reroute", "tightened", "scenarios", "worst_mv", "excess_mv")
# Lists written before the trial of refused metal lack these.
OPTIONAL_DECISIONS = ("tried",)
STOPS = ("floor", "exhausted", "batches", "reviewed", "reverted")
PAIRS = {"cut_size", "cut_spacing", "enclosure_bottom", "enclosure_top", "at"}
WIRING = {"path": 2, "point": 2, "point_ext": 3, "via": 1, "tech_via": 1, "rect": 4, "iterm": 2, "bterm": 1,
          "junction": 2, "short": 3, "vwire": 3, "rule": 1}


class ChangeListError(ValueError):
    """A change list that does not fit its format or its input."""


@dataclass
class ChangeList:
    """A parsed change list: its header, the via definitions of the run and the shape records in order."""

    header: dict
    via_defs: list = field(default_factory=list)
    records: list = field(default_factory=list)

    def shapes(self, kind):
        """Records of one kind (strap, via or reroute)."""
        return [record for record in self.records if record["type"] == kind]

    def candidates(self):
        """Candidate ids in the order their records first appear."""
        seen = []
        for record in self.records:
            if record["candidate"] not in seen:
                seen.append(record["candidate"])
        return seen


# hashes

def sha256(path):
    """Hex SHA-256 of a file's bytes."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def find_lefs(names, folders):
    """Paths of the LEF files named after the technology and libraries a database was read with (NAME.lef),
    searched in the folders in order; raises ChangeListError for a name that none holds."""
    found = {}
    for name in names:
        for folder in folders:
            path = Path(folder) / f"{name}.lef"
            if path.is_file():
                found[name] = path
                break
        else:
            raise ChangeListError(f"no LEF file {name}.lef in {', '.join(str(folder) for folder in folders)}")
    return found


def default_lef_folders(odb_path=None):
    """Where the LEF files of an ASAP7 database are looked for: the platform's lef folder, then the database's own."""
    folders = []
    platform = os.environ.get("PLATFORM_DIR") or (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    folders.append(Path(platform) / "lef")
    if odb_path is not None:
        folders.append(Path(odb_path).resolve().parent)
    return folders


def header(dbu, input_odb, lefs, run_file=None, budget_mv=None, design=None, die=None, decisions=None):
    """The header record: lefs maps each technology and library name to its LEF file, design names the block, die
    is its die box and decisions holds what the run decided up to the state that the list holds."""
    head = {"type": "header", "format": FORMAT, "dbu": int(dbu), "input_sha256": sha256(input_odb),
            "lef_sha256": {name: sha256(path) for name, path in sorted(lefs.items())},
            "run_sha256": sha256(run_file) if run_file else None, "budget_mv": budget_mv, "tool": __version__}
    if design is not None:
        head["design"] = design
    if die is not None:
        head["die"] = [int(value) for value in die]
    if decisions is not None:
        head["decisions"] = decisions
    return head


def header_mismatches(head, input_odb, lefs, run_file=None):
    """What in the header does not fit the given inputs, as sentences; empty when all fit."""
    found = []
    if head.get("input_sha256") != sha256(input_odb):
        found.append(f"the input database {input_odb} is not the one the change list was made on")
    given = {name: sha256(path) for name, path in lefs.items()}
    wanted = head.get("lef_sha256") or {}
    for name in sorted(set(wanted) | set(given)):
        if name not in given:
            found.append(f"the change list was made with LEF {name}, which the database does not use")
        elif name not in wanted:
            found.append(f"the database uses LEF {name}, which the change list does not name")
        elif given[name] != wanted[name]:
            found.append(f"LEF {name} ({lefs[name]}) differs from the one the change list was made with")
    if head.get("run_sha256") is not None:
        if run_file is None:
            found.append("the change list names a run file and none was given")
        elif sha256(run_file) != head["run_sha256"]:
            found.append(f"the run file {run_file} differs from the one the change list was made with")
    return found


# records

def candidate_records(candidates, first_id=1, known_vias=(), reroutes=(), reroute_vias=()):
    """via_def, strap and via records for candidates, in their order; known_vias names via definitions that an
    earlier part of the list already holds. reroutes are ``reroute`` records ({net, candidate, wiring}), each
    written after the strap and via records of its candidate, in the order given; a record whose candidate is not
    among candidates is an error. reroute_vias are via_def records of block vias that the router made for them.
    Returns (via_defs, records)."""
    via_defs, records, seen = [], [], set(known_vias)
    by_candidate = {}
    for record in reroutes:
        by_candidate.setdefault(record["candidate"], []).append(record)
    if unknown := sorted(set(by_candidate) - {candidate.id for candidate in candidates}):
        raise ChangeListError(f"reroutes of {', '.join(unknown)}, which are not among the candidates")
    for definition in reroute_vias:
        if definition["name"] not in seen:
            seen.add(definition["name"])
            via_defs.append({"type": "via_def", **{key: definition[key] for key in FIELDS["via_def"]}})
    number = first_id
    for candidate in candidates:
        for definition in candidate.via_defs:
            if definition["name"] not in seen:
                seen.add(definition["name"])
                via_defs.append({"type": "via_def", **{key: definition[key] for key in FIELDS["via_def"]}})
        for strap in candidate.straps:
            records.append({"type": "strap", "id": number, "candidate": candidate.id, "net": strap.net,
                            "layer": strap.layer, "box": [int(value) for value in strap.box]})
            number += 1
        for via in candidate.vias:
            records.append({"type": "via", "id": number, "candidate": candidate.id, "net": via.net, "via": via.via,
                            "at": [int(value) for value in via.at]})
            number += 1
        for record in by_candidate.get(candidate.id, []):
            records.append({"type": "reroute", "net": record["net"], "candidate": candidate.id,
                            "wiring": record["wiring"]})
    return via_defs, records


def write(path, head, via_defs, records):
    """Write a change list: header, via definitions, then the records, one JSON object per line."""
    changes = ChangeList(dict(head, type="header"), [dict(entry, type="via_def") for entry in via_defs], list(records))
    validate(changes)
    path = Path(path)
    temporary = path.with_name(path.name + ".part")
    with open(temporary, "w") as stream:
        for record in [changes.header, *changes.via_defs, *changes.records]:
            stream.write(json.dumps(record, separators=(",", ":")) + "\n")
    temporary.replace(path)
    return path


def read(path):
    """Read and check a change list; raises ChangeListError naming the first line that does not fit."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ChangeListError(f"cannot read the change list {path}: {error.strerror}") from None
    entries = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            record = json.loads(line)
        except json.JSONDecodeError as error:
            raise ChangeListError(f"{path} line {number}: not JSON ({error.msg})") from None
        if not isinstance(record, dict):
            raise ChangeListError(f"{path} line {number}: not a JSON object")
        entries.append((number, record))
    if not entries or entries[0][1].get("type") != "header":
        raise ChangeListError(f"{path}: the first record is not the header")
    changes = ChangeList(entries[0][1])
    for number, record in entries[1:]:
        kind = record.get("type")
        if kind == "via_def":
            if changes.records:
                raise ChangeListError(f"{path} line {number}: a via definition after the shape records")
            changes.via_defs.append(record)
        elif kind in ("strap", "via", "reroute"):
            changes.records.append(record)
        else:
            raise ChangeListError(f"{path} line {number}: unknown record type {kind!r}")
    try:
        validate(changes)
    except ChangeListError as error:
        raise ChangeListError(f"{path}: {error}") from None
    return changes


def validate(changes, tech_vias=None):
    """Check a change list's structure; raises ChangeListError. tech_vias, when given, names the technology's
    vias, and every via record must then name one of them or a via definition of the list."""
    head = changes.header
    _fields(head, "header")
    if head["format"] != FORMAT:
        raise ChangeListError(f"format {head['format']} is not {FORMAT}")
    if not isinstance(head["dbu"], int) or head["dbu"] <= 0:
        raise ChangeListError("the header's dbu is not a positive integer")
    if not isinstance(head["lef_sha256"], dict):
        raise ChangeListError("the header's lef_sha256 is not a map")
    if "design" in head and not (isinstance(head["design"], str) and head["design"]):
        raise ChangeListError("the header's design is not a name")
    if "die" in head and not (isinstance(head["die"], list) and len(head["die"]) == 4
                              and all(isinstance(value, int) for value in head["die"])):
        raise ChangeListError("the header's die is not four integers")
    if "decisions" in head:
        _decisions(head["decisions"])
    names = set()
    for record in changes.via_defs:
        _fields(record, "via_def")
        if record["name"] in names:
            raise ChangeListError(f"via definition {record['name']} is given twice")
        names.add(record["name"])
        if min(record["rows"], record["columns"], *record["cut_size"]) <= 0 or min(*record["cut_spacing"],
                                                                                     *record["enclosure_bottom"],
                                                                                     *record["enclosure_top"]) < 0:
            raise ChangeListError(f"via definition {record['name']} has a size that is not positive")
    ids, finished, current = set(), set(), None
    for record in changes.records:
        kind = record.get("type")
        _fields(record, kind)
        if kind in ("strap", "via"):
            if record["id"] in ids:
                raise ChangeListError(f"record id {record['id']} is used twice")
            ids.add(record["id"])
        if record["candidate"] != current:
            if record["candidate"] in finished:
                raise ChangeListError(f"the records of candidate {record['candidate']} do not stand together")
            if current is not None:
                finished.add(current)
            current = record["candidate"]
        if kind == "strap":
            x0, y0, x1, y1 = record["box"]
            if x0 >= x1 or y0 >= y1:
                raise ChangeListError(f"strap {record['id']} has an empty box")
        if kind == "via" and tech_vias is not None and record["via"] not in names and record["via"] not in tech_vias:
            raise ChangeListError(f"via {record['id']} names {record['via']}, which is neither a via definition of the "
                                  f"list nor a technology via")
        if kind == "reroute":
            _wiring(record)


def _fields(record, kind):
    if kind not in FIELDS:
        raise ChangeListError(f"unknown record type {kind!r}")
    missing = [name for name in FIELDS[kind] if name not in record]
    if missing:
        raise ChangeListError(f"a {kind} record lacks {', '.join(missing)}")
    extra = sorted(set(record) - set(FIELDS[kind]) - set(OPTIONAL.get(kind, ())) - {"type"})
    if extra:
        raise ChangeListError(f"a {kind} record has unknown fields {', '.join(extra)}")
    for name in FIELDS[kind]:
        value = record[name]
        if name == "box" and not (isinstance(value, list) and len(value) == 4 and all(isinstance(v, int) for v in value)):
            raise ChangeListError(f"a {kind} record's box is not four integers")
        if name in PAIRS and not (isinstance(value, list) and len(value) == 2 and all(isinstance(v, int) for v in value)):
            raise ChangeListError(f"a {kind} record's {name} is not two integers")
        if name in ("rows", "columns", "id") and not isinstance(value, int):
            raise ChangeListError(f"a {kind} record's {name} is not an integer")
        if name in ("name", "cut", "bottom", "top", "net", "layer", "via", "candidate") and not (
                isinstance(value, str) and value):
            raise ChangeListError(f"a {kind} record's {name} is not a name")


def _names(value):
    return isinstance(value, list) and all(isinstance(name, str) and name for name in value)


def _decisions(decisions):
    if not isinstance(decisions, dict):
        raise ChangeListError("the header's decisions are not a map")
    if missing := [key for key in DECISIONS if key not in decisions]:
        raise ChangeListError(f"the header's decisions lack {', '.join(missing)}")
    if extra := sorted(set(decisions) - set(DECISIONS) - set(OPTIONAL_DECISIONS)):
        raise ChangeListError(f"the header's decisions have unknown fields {', '.join(extra)}")
    if not isinstance(decisions["round"], int) or isinstance(decisions["round"], bool) or decisions["round"] < 1:
        raise ChangeListError("the header's decided round is not a positive integer")
    if decisions["stop"] not in STOPS:
        raise ChangeListError(f"the header's decided stop {decisions['stop']!r} is not one of {', '.join(STOPS)}")
    for key in ("reverted", "reroute", "scenarios", "tried"):
        if key in decisions and not _names(decisions[key]):
            raise ChangeListError(f"the header's decided {key} is not a list of names")
    tightened = decisions["tightened"]
    if not isinstance(tightened, dict) or not all(_number(factor) and 0 < factor <= 1 for factor in tightened.values()):
        raise ChangeListError("the header's decided tightened is not a map of nets to factors in (0, 1]")
    count = len(decisions["scenarios"])
    worst = decisions["worst_mv"]
    if not isinstance(worst, dict) or not worst or not all(_figures(values, count) for values in worst.values()):
        raise ChangeListError(f"the header's decided worst_mv is not a map of nets to {count} figures, one for each "
                              f"scenario")
    if not _figures(decisions["excess_mv"], count):
        raise ChangeListError(f"the header's decided excess_mv is not {count} figures, one for each scenario")


def _number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def _figures(values, count):
    return isinstance(values, list) and len(values) == count and all(_number(value) for value in values)


def _wiring(record):
    wiring = record["wiring"]
    if not isinstance(wiring, list) or not wiring:
        raise ChangeListError(f"the reroute of {record['net']} has no wiring")
    if not isinstance(wiring[0], list) or wiring[0][:1] != ["path"]:
        raise ChangeListError(f"the wiring of {record['net']} does not start with a path")
    for step in wiring:
        if not isinstance(step, list) or not step or step[0] not in WIRING or len(step) != WIRING[step[0]] + 1:
            raise ChangeListError(f"the wiring of {record['net']} has a step {step!r} that is not one of "
                                  f"{', '.join(sorted(WIRING))} with its operands")
