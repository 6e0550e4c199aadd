import re
import sys

from openroad import Design, Tech

SEALRING_OFFSET = 70
BONDPAD = 70
PAD_LENGTH = 180
PAD_WIDTH = 80
FILLERS = ["sg13g2_Filler10000", "sg13g2_Filler4000", "sg13g2_Filler2000",
           "sg13g2_Filler1000", "sg13g2_Filler400", "sg13g2_Filler200"]

# EDGE ORDER
# South from west to east in the previous part's order; west and east from south to north, north
# from west to east. Supply entries take that edge's pads of the kind in index order.
SOUTH = ["adc_d[0]", "adc_d[1]", "adc_d[2]", "adc_d[3]", "adc_d[4]", "adc_d[5]", "adc_clk",
         "adc_d[6]", "adc_d[7]", "adc_d[8]", "adc_d[9]", "adc_d[10]", "adc_d[11]",
         "iovdd", "iovss", "out_d[0]", "out_d[1]", "out_stb", "out_d[2]", "out_d[3]"]
WEST = ["vdd", "vss", "iovdd", "vdd", "vss", "iovss",
        "vdd", "vss", "iovdd", "vdd", "vss", "iovss"]
NORTH = ["vdd", "iovdd", "vss", "tst_mode", "tst_scan_en", "vdd",
         "sys_clk",
         "sys_rst_n", "vss", "iovss", "vdd", "iovdd"]
EAST = ["sts_pps", "sts_irq", "sts_lock", "iovdd", "vss", "vdd",
        "vss", "iovss", "spi_miso", "spi_mosi", "spi_cs_n", "spi_sclk"]
SUPPLY_KINDS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def fail(message):
    print(f"[ERROR FLW-0020] {message}")
    sys.exit(1)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} flow_message") != "0":
        fail(f"{command}: {design.evalTclString('set flow_message')}")


# PADS BY QUERY
# A signal pad is known by the port on its pad pin, a supply pad by its master and the edge letter
# in its name (u_pad_vdd_w0).
signal_pads = {}
supply_pads = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith("sg13g2_IOPad"):
        continue
    if master.getName() in SUPPLY_KINDS:
        found = re.search(r"_([wnes])(\d+)$", inst.getName())
        if not found:
            fail(f"supply pad {inst.getName()} has no edge in its name")
        key = (found.group(1), SUPPLY_KINDS[master.getName()])
        supply_pads.setdefault(key, []).append((int(found.group(2)), inst.getName()))
        continue
    pad_net = inst.findITerm("pad").getNet()
    ports = [bterm.getName() for bterm in pad_net.getBTerms()] if pad_net else []
    if len(ports) != 1:
        fail(f"pad {inst.getName()} does not reach exactly one port")
    signal_pads[ports[0]] = inst.getName()


def resolve(edge, entries):
    names = []
    taken = {}
    for entry in entries:
        if entry in SUPPLY_KINDS.values():
            pads = sorted(supply_pads.get((edge, entry), []))
            index = taken.get(entry, 0)
            if index >= len(pads):
                fail(f"edge {edge} needs more {entry} pads than the netlist has")
            names.append(pads[index][1])
            taken[entry] = index + 1
        elif entry in signal_pads:
            names.append(signal_pads.pop(entry))
        else:
            fail(f"no pad for port {entry}")
    for kind in SUPPLY_KINDS.values():
        if len(supply_pads.get((edge, kind), [])) != taken.get(kind, 0):
            fail(f"edge {edge} has {kind} pads that the order leaves out")
    return names


south = resolve("s", SOUTH)
west = resolve("w", WEST)
north = resolve("n", NORTH)
east = resolve("e", EAST)
if signal_pads:
    fail(f"pads without a place: {sorted(signal_pads)}")

# IO ROWS
die = block.getDieArea()
die_width = block.dbuToMicrons(die.dx())
die_height = block.dbuToMicrons(die.dy())
ring_start = SEALRING_OFFSET + BONDPAD + PAD_LENGTH
tcl(f"make_fake_io_site -name IOLibSite -width 1 -height {PAD_LENGTH}")
tcl(f"make_fake_io_site -name IOLibCSite -width {PAD_LENGTH} -height {PAD_LENGTH}")
tcl("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
    f"-offset {SEALRING_OFFSET + BONDPAD}")


def place(row, name, location):
    tcl(f"place_pad -row {row} -location {location} {{{name}}}")


# SOUTH EDGE
# The pads stand shoulder to shoulder; IOVDD followed by IOVSS breaks Cnt.b, so a filler gap
# separates every supply pad from a supply pad to its east.
supply_names = {name for pads in supply_pads.values() for _, name in pads}
gaps = sum(1 for a, b in zip(south, south[1:]) if a in supply_names and b in supply_names)
filler_gap = (die_width - 2 * ring_start - len(south) * PAD_WIDTH) / gaps if gaps else 0
if gaps and filler_gap <= 0 or not gaps and filler_gap != 0:
    fail(f"the south edge does not fit the die width of {die_width} um")
print(f"PADS south edge {len(south)} pads, {gaps} filler gap of {filler_gap:.2f} um")
location = ring_start
for index, name in enumerate(south):
    place("IO_SOUTH", name, location)
    location += PAD_WIDTH
    if index + 1 < len(south) and name in supply_names and south[index + 1] in supply_names:
        location += filler_gap


# OTHER EDGES
# Pads are spread with equal gaps; sys_clk sits at the middle of the north edge.
def spread(row, names, low, high):
    gap = (high - low - len(names) * PAD_WIDTH) / (len(names) + 1)
    if gap < 0:
        fail(f"{row} cannot hold {len(names)} pads")
    for index, name in enumerate(names):
        place(row, name, int(low + gap + index * (PAD_WIDTH + gap)))


spread("IO_WEST", west, ring_start, die_height - ring_start)
spread("IO_EAST", east, ring_start, die_height - ring_start)
middle = die_width / 2
clock = NORTH.index("sys_clk")
place("IO_NORTH", north[clock], middle - PAD_WIDTH / 2)
spread("IO_NORTH", north[:clock], ring_start, middle - PAD_WIDTH / 2)
spread("IO_NORTH", north[clock + 1:], middle + PAD_WIDTH / 2, die_width - ring_start)

# CORNERS, FILLERS, BOND PADS
tcl("place_corners sg13g2_Corner")
for row in ["IO_NORTH", "IO_EAST", "IO_SOUTH", "IO_WEST"]:
    tcl(f"place_io_fill -row {row} {' '.join(FILLERS)}")
tcl("connect_by_abutment")
pads = " ".join(south + west + north + east)
tcl(f"place_bondpad -bond bondpad_70x70 -offset {{5.0 {-BONDPAD}}} {{{pads}}}")
tcl("remove_io_rows")

for edge, names in [("south", south), ("west", west), ("north", north), ("east", east)]:
    print(f"PADS {edge}: {' '.join(names)}")
design.writeDb(sys.argv[2])
