import os
import sys

import odb

# Samples for scripts/signal_layers.py, built from the kit's technology LEF at run time (kit files
# stay out of the repository): 'good' has one net routed on Metal2 and Metal3, 'top' adds a net
# with a wire on TopMetal1, 'empty' has no routed net.
if len(sys.argv) != 3 or sys.argv[1] not in ("good", "top", "empty"):
    print("usage: openroad -python -exit tests/scripts/make_layers_db.py good|top|empty OUT.odb")
    sys.exit(1)
kind, out = sys.argv[1], sys.argv[2]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

database = odb.dbDatabase.create()
odb.read_lef(database, lef)
tech = database.getTech()
chip = odb.dbChip_create(database, tech)
block = odb.dbBlock_create(chip, "layers")
block.setDieArea(odb.Rect(0, 0, 200000, 200000))


def route(name, points):
    net = odb.dbNet_create(block, name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, segment in points:
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        for x, y in segment:
            encoder.addPoint(x, y)
    encoder.end()


odb.dbNet_create(block, "unrouted")
if kind != "empty":
    route("a", [("Metal2", [(1000, 1000), (1000, 50000)]), ("Metal3", [(1000, 50000), (60000, 50000)])])
if kind == "top":
    route("b", [("TopMetal1", [(10000, 10000), (10000, 90000)])])

odb.write_db(database, out)
print(f"wrote {out}")
