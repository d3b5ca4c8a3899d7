"""Exit 1 unless two databases hold the same supply shapes and vias, shape by shape, and the same wiring of every
net. With --changes, each net that the change list reroutes must also carry exactly the record's wiring in both."""

import argparse
import json
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from pdnaugment import odb as children  # noqa: E402


def wiring_line(net, steps):
    """A net's wiring as the dump writes it."""
    return f"{net} WIRE " + " ".join(" ".join(map(str, step)) + ";" for step in steps)


def main(first, second, change_list=None):
    with tempfile.TemporaryDirectory() as folder:
        dumps = []
        for number, path in enumerate((first, second)):
            out = Path(folder) / f"dump{number}.txt"
            if children.run("dump", path, out, "--routed", log=Path(folder) / f"dump{number}.log") != 0 or not out.is_file():
                print(f"same_shapes: cannot dump {path}", file=sys.stderr)
                return 2
            dumps.append(out.read_text().splitlines())
    if not dumps[0]:
        print(f"same_shapes: {first} gives an empty dump", file=sys.stderr)
        return 2
    if dumps[0] != dumps[1]:
        only = sorted(set(dumps[0]) ^ set(dumps[1]))
        print(f"same_shapes: {len(only)} lines differ, such as {only[:3]}", file=sys.stderr)
        return 1
    rerouted = 0
    if change_list:
        records = [json.loads(line) for line in Path(change_list).read_text().splitlines() if line.strip()]
        lines = set(dumps[0])
        for record in records:
            if record.get("type") != "reroute":
                continue
            if wiring_line(record["net"], record["wiring"]) not in lines:
                print(f"same_shapes: the wiring of {record['net']} is not the one its reroute record holds", file=sys.stderr)
                return 1
            rerouted += 1
    print(f"same_shapes: {len(dumps[0])} shapes and wires equal" + (f", {rerouted} rerouted nets as recorded" if change_list else ""))
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="same_shapes.py")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--changes", help="the change list whose reroute records both databases must carry")
    arguments = parser.parse_args()
    sys.exit(main(arguments.first, arguments.second, arguments.changes))
