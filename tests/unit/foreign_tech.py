"""openroad -python foreign_tech.py DEF FOLDER: the routed block on a technology whose layers are not ASAP7's."""

import os
import re
import sys
from pathlib import Path

import odb

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def renamed(text):
    text = re.sub(r"\bM([1-9])\b", r"metal\1", text)
    return re.sub(r"\bV([1-9])\b", r"via\1", text)


def main(definition, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lefs = []
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef"):
        path = folder / f"foreign_{name}"
        path.write_text(renamed((KIT / name).read_text()))
        lefs.append(path)
    design = folder / "foreign.def"
    design.write_text(renamed(Path(definition).read_text()))

    database = odb.dbDatabase.create()
    odb.read_lef(database, str(lefs[0]))
    odb.read_lef(database, str(lefs[1]))
    odb.read_def(database.getTech(), str(design))
    odb.write_db(database, str(folder / "foreign.odb"))
    print("layers", [layer.getName() for layer in database.getTech().getLayers()][:8])


if __name__ == "__main__":
    main(*sys.argv[1:3])
