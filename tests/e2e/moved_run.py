"""Write a copy of a run file with every path absolute and another output folder:
python3 moved_run.py RUNFILE OUTPUT_FOLDER COPY."""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from pdnaugment import runfile  # noqa: E402


def value(item):
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, (int, float)):
        return repr(item)
    if isinstance(item, (list, tuple)):
        return "[" + ", ".join(value(part) for part in item) + "]"
    return json.dumps(str(item))


def main(source, folder, copy):
    try:
        run = runfile.load(source)
    except runfile.InputError as error:
        print(f"moved_run: {error}", file=sys.stderr)
        return 2
    tables = [("design", {"odb": run.odb, "spef": run.spef, "liberty_typical": run.liberty["typical"],
                          "liberty_slow": run.liberty["slow"], "liberty_fast": run.liberty["fast"]})]
    tables += [("[mode]", {"name": mode.name, "sdc": mode.sdc, "activity": mode.activity, "scope": mode.scope})
               for mode in run.modes]
    tables += [("memory", {"currents": run.memory_currents}), ("supply", run.supply), ("layers", run.layers),
               ("protect", run.protect), ("timing", run.timing), ("limits", run.limits),
               ("output", {"folder": Path(folder).resolve()})]
    lines = [f"# {Path(source).name} with absolute paths and another output folder, written by moved_run.py"]
    for name, table in tables:
        lines.append(f"\n[{name}]")
        lines += [f"{key} = {value(item)}" for key, item in table.items()]
    Path(copy).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: moved_run.py RUNFILE OUTPUT_FOLDER COPY", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
