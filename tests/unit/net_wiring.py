"""openroad -python net_wiring.py INPUT.odb NET: the net's routed wiring as a reroute record's steps, in JSON."""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import odb  # noqa: E402

from pdnaugment.odb.apply import decode_wiring  # noqa: E402

source, name = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
net = database.getChip().getBlock().findNet(name)
if net is None or net.getWire() is None:
    sys.exit(f"net_wiring.py: {name} has no routed wiring")
print(json.dumps(decode_wiring(net.getWire())))
