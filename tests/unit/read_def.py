"""openroad -python read_def.py INPUT.def OUTPUT.odb LEF..."""

import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in sys.argv[3:]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(sys.argv[1])
odb.write_db(design.getDb(), sys.argv[2])
