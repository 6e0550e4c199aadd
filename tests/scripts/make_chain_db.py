import os
import sys

import odb

# The sample is built from the kit's LEFs at run time, because kit files stay out of the repository.
if len(sys.argv) != 3:
    print("usage: openroad -python -exit tests/scripts/make_chain_db.py 50,50,50,51 OUT.odb")
    sys.exit(1)
lengths = [int(length) for length in sys.argv[1].split(",")]
output = sys.argv[2]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")

database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(lef, "sg13g2_tech.lef"))
for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef"):
    odb.read_lef(database, os.path.join(lef, name))
tech = database.getTech()
chip = odb.dbChip_create(database, tech)
block = odb.dbBlock_create(chip, "chains")
block.setDieArea(odb.Rect(0, 0, 1000000, 1000000))


def master(name):
    found = database.findMaster(name)
    if found is None:
        print(f"no master {name}")
        sys.exit(1)
    return found


def net(name):
    return block.findNet(name) or odb.dbNet_create(block, name)


def connect(inst, pin, net_name):
    inst.findITerm(pin).connect(net(net_name))


def pad(port, cell, pin, core_net, direction):
    bterm = odb.dbBTerm_create(net(port), port)
    bterm.setIoType(direction)
    inst = odb.dbInst_create(block, master(cell), f"u_pad_{port.replace('[', '_').replace(']', '')}")
    connect(inst, "pad", port)
    connect(inst, pin, core_net)


# PADS
for chain in range(len(lengths)):
    pad(f"adc_d[{chain}]", "sg13g2_IOPadIn", "p2c", f"scan_in_{chain}", "INPUT")
    pad(f"out_d[{chain}]", "sg13g2_IOPadOut30mA", "c2p", f"scan_out_{chain}", "OUTPUT")
pad("sys_clk", "sg13g2_IOPadIn", "p2c", "clock", "INPUT")
pad("tst_scan_en", "sg13g2_IOPadIn", "p2c", "scan_enable", "INPUT")
pad("tst_mode", "sg13g2_IOPadIn", "p2c", "test_mode", "INPUT")
tie = odb.dbInst_create(block, master("sg13g2_tielo"), "u_tie")
connect(tie, "L_LO", "functional_out")

# CHAINS
for chain, length in enumerate(lengths):
    previous = f"scan_in_{chain}"
    for position in range(length):
        flop = odb.dbInst_create(block, master("sg13g2_sdfrbpq_1"), f"u_flop_{chain}_{position}")
        connect(flop, "CLK", "clock")
        connect(flop, "SCE", "scan_enable")
        connect(flop, "SCD", previous)
        previous = f"q_{chain}_{position}"
        connect(flop, "Q", previous)
    mux = odb.dbInst_create(block, master("sg13g2_mux2_1"), f"u_scan_out_{chain}")
    connect(mux, "A0", "functional_out")
    connect(mux, "A1", previous)
    connect(mux, "S", "test_mode")
    connect(mux, "X", f"scan_out_{chain}")

odb.write_db(database, output)
print(f"wrote {output}: chains {lengths}")
