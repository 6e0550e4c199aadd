import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD: run again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-exit", __file__] + sys.argv[1:])

TARGET = 52.0           # percent, (synthesized cells + macros) / core rows
TOLERANCE = 0.5
MACROS = 10
CHANNEL = 50.0          # pin channel under each macro of the west column, um
HEADER = ["unit", "instances", "cells", "abc_buffers", "area_um2"]


def stop(message):
    print(f"utilization: {message}")
    print("UTILIZATION FAIL")
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: openroad -python -exit scripts/utilization.py STAT.txt DATABASE.odb")
stat_path, database_path = sys.argv[1:]

# SYNTHESIZED AREA
try:
    lines = [line.split() for line in open(stat_path, encoding="utf-8").read().splitlines()]
except OSError as error:
    stop(f"cannot read {stat_path}: {error.strerror}")
if not lines or lines[0] != HEADER:
    stop(f"{stat_path} does not start with the header {' '.join(HEADER)}")
totals = [fields for fields in lines if fields and fields[0] == "total"]
if len(totals) != 1 or len(totals[0]) != 4 or not all(re.fullmatch(r"\d+(\.\d+)?", field) for field in totals[0][1:]):
    stop(f"{stat_path} has no readable total line")
synthesized = float(totals[0][3])
if synthesized <= 0:
    stop(f"{stat_path} gives no cell area")

# DATABASE
if not os.path.isfile(database_path):
    stop(f"cannot read {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    stop(f"{database_path} holds no design")
um = block.dbuToMicrons


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


rows = list(block.getRows())
if not rows:
    stop(f"{database_path} has no rows")
row_x0 = min(row.getBBox().xMin() for row in rows)
row_y0 = min(row.getBBox().yMin() for row in rows)
row_x1 = max(row.getBBox().xMax() for row in rows)
row_y1 = max(row.getBBox().yMax() for row in rows)
row_area = um(row_x1 - row_x0) * um(row_y1 - row_y0)
core = block.getCoreArea()

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != MACROS:
    stop(f"{database_path} holds {len(macros)} macros, not {MACROS}")
macro_area = sum(area(inst.getMaster()) for inst in macros)

# Filler cells only take up space, so the final figure leaves them out.
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
fill = [inst for inst in cells if inst.getMaster().getType() == "CORE_SPACER"]
placed = sum(area(inst.getMaster()) for inst in cells if inst.getMaster().getType() != "CORE_SPACER")
fill_area = sum(area(inst.getMaster()) for inst in fill)
if placed <= 0:
    stop(f"{database_path} holds no standard cells")

# RESULT
start = 100 * (synthesized + macro_area) / row_area
final = 100 * (placed + macro_area) / row_area
column = [inst for inst in macros if inst.getBBox().xMin() == row_x0]
column_floor = sum(um(inst.getBBox().getDY()) + CHANNEL for inst in column)
held_by_column = um(row_y1 - row_y0) <= column_floor + um(rows[0].getBBox().dy()) and start < TARGET

print(f"core rows {um(row_x1 - row_x0):.2f} x {um(row_y1 - row_y0):.2f} um = {row_area:.0f} um2 "
      f"(core box {um(core.dx()):.2f} x {um(core.dy()):.2f} um), {len(rows)} rows")
print(f"macros {len(macros)}, {macro_area:.0f} um2")
print(f"starting utilization {start:.2f}% (synthesized cells {synthesized:.0f} um2 from {stat_path})")
print(f"final utilization {final:.2f}% (cells {placed:.0f} um2 in {database_path}, "
      f"fill {len(fill)} cells, {fill_area:.0f} um2, left out)")
if (row_x1 - row_x0, row_y1 - row_y0) != (core.dx(), core.dy()):
    stop("the rows do not span the core")
if abs(start - TARGET) > TOLERANCE and not held_by_column:
    stop(f"starting utilization {start:.2f}% is not {TARGET}% within {TOLERANCE}")
if held_by_column:
    print(f"the macro column ({column_floor:.0f} um with its channels) sets the core height, not the utilization")
print(f"starting {start:.2f}%, final {final:.2f}%")
print("UTILIZATION PASS")
