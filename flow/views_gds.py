import re
import sys

import pya

# Run as klayout -zz -r flow/views_gds.py -rd gds=GDS -rd lef=LEF


def fail(message):
    print(f"[ERROR FLW-0160] {message}")
    sys.exit(1)


gds = globals()["gds"]
lef = globals()["lef"]

# DIE FROM THE ABSTRACT
with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.M)
if not size:
    fail(f"{lef} gives no size")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "icefisher":
    fail(f"{gds} has top cells {[cell.name for cell in tops]}, not icefisher alone")
top = tops[0]
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"{gds} spans {box.width()} x {box.height()} um, the abstract {width} x {height} um")

# SEAL RING, FILL AND PADS
# EdgeSeal is 39/0. Fill is datatype 22 on Activ, GatPoly, TopMetal1 and TopMetal2.
layers = {(39, 0): "seal ring", (1, 22): "Activ fill", (5, 22): "GatPoly fill",
          (126, 22): "TopMetal1 fill", (134, 22): "TopMetal2 fill"}
for (number, datatype), name in layers.items():
    index = layout.find_layer(number, datatype)
    if index is None or top.shapes(index).is_empty():
        fail(f"{gds} has no {name} ({number}/{datatype}) in its top cell")
bond_pads = sum(instance.size() for instance in top.each_inst() if instance.cell.name == "bondpad_70x70")
if bond_pads != 56:
    fail(f"{gds} places {bond_pads} bond pads, not 56")
print(f"VIEW icefisher.gds: top cell icefisher, {box.width()} x {box.height()} um, seal ring, "
      f"fill on {len(layers) - 1} layers, {bond_pads} bond pads")
