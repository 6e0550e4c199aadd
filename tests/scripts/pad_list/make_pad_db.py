import os
import sys

import odb

# The sample is built from the kit's LEFs at run time, because kit files stay out of the repository.
# Each line of the placement names an edge, the bond pad centre along it in um, the pad and its cell.
DIE = (2250, 2928)
BOND_CENTRE = 105               # um from the die edge
PAD_DEPTH = 180
DIRECTIONS = {"sg13g2_IOPadIn": "INPUT", "sg13g2_IOPadOut30mA": "OUTPUT", "sg13g2_IOPadOut16mA": "OUTPUT",
              "sg13g2_IOPadTriOut16mA": "OUTPUT"}

if len(sys.argv) != 3:
    print("usage: openroad -python -exit tests/scripts/pad_list/make_pad_db.py PLACEMENT.txt OUT.odb")
    sys.exit(1)
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")

database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(lef, "sg13g2_tech.lef"))
for name in ["sg13g2_io.lef", "bondpad_70x70.lef"]:
    odb.read_lef(database, os.path.join(lef, name))
chip = odb.dbChip_create(database, database.getTech())
block = odb.dbBlock_create(chip, "icefisher")
block.setDieArea(odb.Rect(0, 0, DIE[0] * 1000, DIE[1] * 1000))
bond_master = database.findMaster("bondpad_70x70")


def units(microns):
    return int(round(microns * 1000))


# PADS
with open(sys.argv[1]) as handle:
    lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
for index, (edge, along, name, cell) in enumerate(lines):
    along = float(along)
    master = database.findMaster(cell)
    pad = odb.dbInst_create(block, master, f"u_pad_{index}")
    bond = odb.dbInst_create(block, bond_master, f"IO_BOND_u_pad_{index}")
    if edge in ("south", "north"):
        bond_centre = (along, BOND_CENTRE if edge == "south" else DIE[1] - BOND_CENTRE)
        pad.setOrient("R0" if edge == "south" else "MX")
        low = BOND_CENTRE + 35 if edge == "south" else DIE[1] - BOND_CENTRE - 35 - PAD_DEPTH
        pad.setLocation(units(along - 40), units(low))
    else:
        bond_centre = (BOND_CENTRE if edge == "west" else DIE[0] - BOND_CENTRE, along)
        pad.setOrient("R270" if edge == "west" else "R90")
        low = BOND_CENTRE + 35 if edge == "west" else DIE[0] - BOND_CENTRE - 35 - PAD_DEPTH
        pad.setLocation(units(low), units(along - 40))
    bond.setLocation(units(bond_centre[0] - 35), units(bond_centre[1] - 35))
    for inst in (pad, bond):
        inst.setPlacementStatus("FIRM")

    # Signal pads reach their port through the pad pin and the bond pad.
    if cell in DIRECTIONS:
        net = odb.dbNet_create(block, name)
        port = odb.dbBTerm_create(net, name)
        port.setIoType(DIRECTIONS[cell])
        pad.findITerm("pad").connect(net)
        bond.findITerm("pad").connect(net)

odb.write_db(database, sys.argv[2])
print(f"{len(lines)} pads in {sys.argv[2]}")
