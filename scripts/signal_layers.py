"""Signal layer check on a routed database.

The statement of work keeps signal and clock routing on Metal1 to Metal5; TopMetal1 and TopMetal2
carry power. The sign-off's routing check no longer tests a top layer, since it counts ports and
the chip's signal ports are its bond pads on TopMetal2, so this step reads every wire of every
signal and clock net in the database: each path, rectangle and via must lie on Metal1 to Metal5
(a via's top layer at most Metal5), and the database's routing layer settings must stay in that
range too. A database without any routed signal net fails, since nothing was checked.

usage: openroad -python -no_init -exit scripts/signal_layers.py DATABASE.odb
"""
import os
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD: run again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__] + sys.argv[1:])

LOW, HIGH = "Metal1", "Metal5"
SUPPLY = ("POWER", "GROUND")

if len(sys.argv) != 2:
    print("SIGNAL LAYERS FAIL: usage: signal_layers.py DATABASE.odb")
    sys.exit(1)
path = sys.argv[1]
if not os.path.isfile(path):
    print(f"SIGNAL LAYERS FAIL: cannot read {path}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    print(f"SIGNAL LAYERS FAIL: {path} holds no design")
    sys.exit(1)

tech = block.getTech()
levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
if LOW not in levels.values() or HIGH not in levels.values():
    print(f"SIGNAL LAYERS FAIL: the technology has no {LOW} or {HIGH} routing layer")
    sys.exit(1)
allowed = {name for level, name in levels.items()
           if min(k for k, v in levels.items() if v == LOW) <= level <= min(k for k, v in levels.items() if v == HIGH)}

failures = []
settings = {"signal": (block.getMinRoutingLayer(), block.getMaxRoutingLayer()),
            "clock": (block.getMinLayerForClock(), block.getMaxLayerForClock())}
for kind, (low, high) in settings.items():
    names = [levels.get(level) for level in (low, high)]
    if any(name is not None and name not in allowed for name in names):
        failures.append(f"{kind} routing layers set to {names[0]}..{names[1]}")

decoder = odb.dbWireDecoder()
routed_nets = 0
shapes = 0
offending = {}
for net in block.getNets():
    if net.getSigType() in SUPPLY:
        continue
    outside = []
    wire = net.getWire()
    if wire is not None:
        routed_nets += 1
        decoder.begin(wire)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                shapes += 1
                if decoder.getLayer().getName() not in allowed:
                    outside.append(decoder.getLayer().getName())
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                shapes += 1
                if decoder.getTechVia().getTopLayer().getName() not in allowed:
                    outside.append(decoder.getTechVia().getName())
            elif opcode == odb.dbWireDecoder.VIA:
                shapes += 1
                if decoder.getVia().getTopLayer().getName() not in allowed:
                    outside.append(decoder.getVia().getName())
            opcode = decoder.next()
    for swire in net.getSWires():
        for box in swire.getWires():
            shapes += 1
            layer = box.getTechLayer()
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layer = via.getTopLayer() if via is not None else None
            if layer is None or layer.getName() not in allowed:
                outside.append(layer.getName() if layer is not None else "an unknown layer")
    if outside:
        offending[net.getName()] = outside

if routed_nets == 0:
    failures.append(f"{path} has no routed signal net, so nothing was checked")
if offending:
    names = sorted(offending)
    listed = ", ".join(f"{name} ({', '.join(sorted(set(offending[name])))})" for name in names[:10])
    failures.append(f"{len(names)} signal nets have shapes outside {LOW}..{HIGH}: {listed}"
                    + (" and more" if len(names) > 10 else ""))

for failure in failures:
    print(f"FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"SIGNAL LAYERS {verdict}: {routed_nets} routed signal and clock nets, {shapes} wire and via shapes read, "
      f"{sum(len(v) for v in offending.values())} outside {LOW}..{HIGH}")
sys.exit(1 if failures else 0)
