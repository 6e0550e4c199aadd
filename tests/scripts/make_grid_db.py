import os
import sys

import odb

# The sample is built from the kit's LEFs at run time, because kit files stay out of the repository.
if len(sys.argv) != 2:
    print("usage: openroad -python -exit tests/scripts/make_grid_db.py OUT.odb")
    sys.exit(1)
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

database = odb.dbDatabase.create()
odb.read_lef(database, lef)
tech = database.getTech()
chip = odb.dbChip_create(database, tech)
block = odb.dbBlock_create(chip, "grid")
block.setDieArea(odb.Rect(0, 0, 200000, 200000))

net = odb.dbNet_create(block, "VDD")
net.setSpecial()
net.setSigType("POWER")
wire = odb.dbSWire_create(net, "ROUTED")
odb.dbSBox_create(wire, tech.findLayer("Metal1"), 0, 9780, 100000, 10220, "FOLLOWPIN")
odb.dbSBox_create(wire, tech.findLayer("Metal2"), 49000, 0, 51000, 100000, "STRIPE")
odb.dbSBox_create(wire, tech.findVia("Via1_XX"), 50000, 10000, "NONE")

odb.write_db(database, sys.argv[1])
print(f"wrote {sys.argv[1]}")
