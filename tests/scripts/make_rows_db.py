import os
import sys

import odb

# The sample is built from the kit's LEFs at run time, because kit files stay out of the repository.
ROWS = 589
SITES = 3229                    # 1,549.92 um of 0.48 um sites
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist"] * 8 + ["RM_IHPSG13_1P_64x64_c2_bm_bist"] * 2
CORE_X = 360000                 # core origin, database units
CORE_Y = 360000

if len(sys.argv) != 2:
    print("usage: openroad -python -exit tests/scripts/make_rows_db.py OUT.odb")
    sys.exit(1)
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")

database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(lef, "sg13g2_tech.lef"))
for name in ["sg13g2_stdcell.lef"] + [f"{macro}.lef" for macro in sorted(set(MACROS))]:
    odb.read_lef(database, os.path.join(lef, name))
chip = odb.dbChip_create(database, database.getTech())
block = odb.dbBlock_create(chip, "rows")
site = next(site for library in database.getLibs() for site in library.getSites() if site.getName() == "CoreSite")
block.setDieArea(odb.Rect(0, 0, 2 * CORE_X + SITES * site.getWidth(), 2 * CORE_Y + ROWS * site.getHeight()))

# ROWS
for row in range(ROWS):
    orientation = "R0" if row % 2 == 0 else "MX"
    odb.dbRow_create(block, f"ROW_{row}", site, CORE_X, CORE_Y + row * site.getHeight(), orientation,
                     "HORIZONTAL", SITES, site.getWidth())
block.setCoreArea(odb.Rect(CORE_X, CORE_Y, CORE_X + SITES * site.getWidth(), CORE_Y + ROWS * site.getHeight()))

# MACROS
y = CORE_Y
for index, name in enumerate(MACROS):
    inst = odb.dbInst_create(block, database.findMaster(name), f"u_macro_{index}")
    inst.setLocation(CORE_X, y)
    inst.setPlacementStatus("FIRM")
    y += inst.getMaster().getHeight() + 50 * 1000

# One standard cell, so that the final figure has something to count.
odb.dbInst_create(block, database.findMaster("sg13g2_buf_1"), "u_buffer").setLocation(CORE_X + 1000000, CORE_Y)

odb.write_db(database, sys.argv[1])
print(f"wrote {sys.argv[1]}")
