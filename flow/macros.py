import math
import re
import sys

import odb
from openroad import Design, Tech

BANK_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SMALL_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MIN_CHANNEL = 50.0      # pin channel below each macro
HALO = 5.0              # no rows, no cells
ROW_HEIGHT = 3.78

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def fail(message):
    print(f"[ERROR FLW-0030] {message}")
    sys.exit(1)


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def um(value):
    return block.dbuToMicrons(value)


def rows_up(height):
    return math.ceil(height / ROW_HEIGHT - 1e-6) * ROW_HEIGHT


# MACROS BY QUERY
# Banks by master and by the bank index in their path (u_core.u_stack.g_bank[3].u_bank_slice...),
# the small macros by the slice that holds them.
banks = {}
small = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if master == BANK_MACRO:
        found = re.search(r"u_stack.*bank(?:_slice_|\\?\[)?(\d+)", name)
        if not found or int(found.group(1)) in banks:
            fail(f"cannot tell the bank of {name}")
        banks[int(found.group(1))] = inst
    elif master == SMALL_MACRO:
        found = re.search(r"(wmem|tmem)", name)
        if not found or found.group(1) in small:
            fail(f"cannot tell wmem from tmem in {name}")
        small[found.group(1)] = inst
    elif inst.getMaster().isBlock():
        fail(f"unexpected block {name} of {master}")
if sorted(banks) != list(range(8)) or sorted(small) != ["tmem", "wmem"]:
    fail(f"expected bank0 to bank7, wmem and tmem, found banks {sorted(banks)} and {sorted(small)}")

# COLUMN
# Bank0 to bank7 and tmem stand against the west core edge with their pin edge down; wmem takes
# the north-east corner above the column. The height left over is shared by the ten channels, and
# each column macro takes its height rounded up to whole rows, as it starts on a row.
core = block.getCoreArea()
core_lx, core_ly, core_ux, core_uy = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
column = [banks[index] for index in range(8)] + [small["tmem"]]
wmem = small["wmem"]
macro_heights = sum(rows_up(um(inst.getMaster().getHeight())) for inst in column)
macro_heights += um(wmem.getMaster().getHeight())
channel = (core_uy - core_ly - macro_heights) / 10
channel = math.floor(channel / ROW_HEIGHT) * ROW_HEIGHT
if channel < MIN_CHANNEL:
    fail(f"channels of {channel:.2f} um are below {MIN_CHANNEL} um; the core is too low")
print(f"MACROS channel below each macro {channel:.2f} um")


def put(inst, x, y):
    inst.setOrient("R0")
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"MACROS {inst.getName()} at ({x:.2f}, {y:.2f}) R0")


y = core_ly + channel
for inst in column:
    put(inst, core_lx, y)
    column_top = y + um(inst.getMaster().getHeight())
    y = core_ly + rows_up(column_top + channel - core_ly)

wmem_x = core_ux - um(wmem.getMaster().getWidth())
wmem_y = core_uy - um(wmem.getMaster().getHeight())
if wmem_y - channel < column_top - 1e-6:
    fail(f"wmem's channel at {wmem_y - channel:.2f} um runs into the column top at {column_top:.2f} um")
put(wmem, wmem_x, wmem_y)

# LEGALITY
grid = block.getTech().getManufacturingGrid()
for inst in column + [wmem]:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
            and box.yMax() <= core.yMax()):
        fail(f"{inst.getName()} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    for other in column + [wmem]:
        area = other.getBBox()
        if other is not inst and box.xMin() < area.xMax() and area.xMin() < box.xMax() \
                and box.yMin() < area.yMax() and area.yMin() < box.yMax():
            fail(f"{inst.getName()} overlaps {other.getName()}")

# KEEP-OUTS
# Rows are cut under each macro and its halo, and a placement blockage covers the same area.
for inst in column + [wmem]:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - dbu(HALO), box.yMin() - dbu(HALO),
                          box.xMax() + dbu(HALO), box.yMax() + dbu(HALO))
if design.evalTclString(f"catch {{cut_rows -halo_width_x {HALO} -halo_width_y {HALO}}} flow_message") != "0":
    fail(design.evalTclString("set flow_message"))

design.writeDb(sys.argv[2])
