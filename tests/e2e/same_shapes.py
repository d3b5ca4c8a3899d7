"""Exit 1 unless two databases hold the same supply shapes and vias, shape by shape."""

import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from pdnaugment import odb as children  # noqa: E402


def main(first, second):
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
    print(f"same_shapes: {len(dumps[0])} shapes and wires equal")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: same_shapes.py FIRST.odb SECOND.odb")
    sys.exit(main(*sys.argv[1:]))
