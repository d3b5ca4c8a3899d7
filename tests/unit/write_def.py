"""openroad -python write_def.py INPUT.odb OUTPUT.def"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
odb.write_def(database.getChip().getBlock(), sys.argv[2])
