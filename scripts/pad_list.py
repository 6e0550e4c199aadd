import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

EDGES = ["south", "east", "north", "west"]
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]

# PAD CELLS
# direction, drive, supply domain
CELLS = {
    "sg13g2_IOPadIn": ("input", "", "IOVDD 3.3 V"),
    "sg13g2_IOPadOut30mA": ("output", "30 mA", "IOVDD 3.3 V"),
    "sg13g2_IOPadOut16mA": ("output", "16 mA", "IOVDD 3.3 V"),
    "sg13g2_IOPadTriOut16mA": ("output", "16 mA, tri-state", "IOVDD 3.3 V"),
    "sg13g2_IOPadVdd": ("supply", "", "VDD 1.2 V"),
    "sg13g2_IOPadVss": ("ground", "", "VSS 0 V"),
    "sg13g2_IOPadIOVdd": ("supply", "", "IOVDD 3.3 V"),
    "sg13g2_IOPadIOVss": ("ground", "", "IOVSS 0 V"),
}
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# PORT FUNCTIONS
FUNCTIONS = [
    (r"adc_clk", "ADC forwarded clock, 4 MHz DDR"),
    (r"adc_d\[([0-3])\]", "ADC data bit {0}; scan input {0} in test mode"),
    (r"adc_d\[(\d+)\]", "ADC data bit {0}"),
    (r"out_d\[(\d+)\]", "TOA record bit {0}; scan output {0} in test mode"),
    (r"out_stb", "output strobe, 33.3 MHz"),
    (r"spi_sclk", "SPI clock, up to 10 MHz"),
    (r"spi_cs_n", "SPI chip select, active low"),
    (r"spi_mosi", "SPI data in"),
    (r"spi_miso", "SPI data out, high impedance while spi_cs_n is high"),
    (r"sys_clk", "core clock, 133.3 MHz; scan clock in test mode"),
    (r"sys_rst_n", "chip reset, active low"),
    (r"sts_pps", "one pulse per second"),
    (r"sts_irq", "interrupt"),
    (r"sts_lock", "stations locked"),
    (r"tst_mode", "test mode, 0 in application"),
    (r"tst_scan_en", "scan shift enable, 0 in application"),
    (r"VDD", "core supply"),
    (r"VSS", "core ground"),
    (r"IOVDD", "I/O supply"),
    (r"IOVSS", "I/O ground"),
]


def stop(message):
    print(f"pad list: {message}")
    print("PAD LIST FAIL")
    sys.exit(1)


def function_of(name):
    for pattern, text in FUNCTIONS:
        found = re.fullmatch(pattern, name)
        if found:
            return text.format(*found.groups())
    stop(f"no function known for port {name}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--board", default="constraints/board.sdc")
parser.add_argument("--rst", help="pad table to write (reStructuredText)")
parser.add_argument("--json", help="pad table to write for the pinout picture")
arguments = parser.parse_args()
for path in [arguments.database, arguments.interface, arguments.board]:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"cannot read {path}")

# BOARD LOADS
# Every set_load of the board constraints must be one that this script understands.
loads = []
with open(arguments.board) as handle:
    for line in handle:
        line = line.split("#")[0].strip()
        if not line.startswith("set_load"):
            continue
        found = re.fullmatch(r"set_load\s+([0-9.]+)\s+\[(all_outputs|get_ports\s+\{?([^}\]]+)\}?)\]", line)
        if not found:
            stop(f"cannot read the load in {arguments.board}: {line}")
        patterns = ["*"] if found.group(2) == "all_outputs" else found.group(3).split()
        loads.append((float(found.group(1)), patterns, found.group(2) == "all_outputs"))
if not loads:
    stop(f"{arguments.board} sets no board load")


def board_load(name, direction):
    value = None
    for load, patterns, outputs_only in loads:
        if outputs_only and direction != "output":
            continue
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns):
            value = load
    return "" if value is None else f"{value:g} pF"


# PADS FROM THE DATABASE
tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.database)
except Exception as error:
    stop(f"cannot read {arguments.database}: {error}")
block = design.getBlock()
if block is None:
    stop(f"{arguments.database} holds no design")
die = block.getDieArea()


def microns(value):
    return block.dbuToMicrons(value)


bond_pads = []
pad_insts = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "COVER" and master.getName().startswith("bondpad"):
        bond_pads.append(inst.getBBox())
    elif master.getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"):
        pad_insts.append(inst)

pads = []
for inst in pad_insts:
    cell = inst.getMaster().getName()
    if cell not in CELLS:
        stop(f"pad {inst.getName()} is a {cell}, which the pad table does not know")
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    distances = {"south": y - die.yMin(), "north": die.yMax() - y,
                 "west": x - die.xMin(), "east": die.xMax() - x}
    edge = min(distances, key=distances.get)

    # The bond pad is the nearest one between the pad and the die edge, across the pad's width.
    along_x = edge in ("south", "north")
    bond = None
    for candidate in bond_pads:
        cx = (candidate.xMin() + candidate.xMax()) // 2
        cy = (candidate.yMin() + candidate.yMax()) // 2
        across = box.xMin() <= cx <= box.xMax() if along_x else box.yMin() <= cy <= box.yMax()
        outside = {"south": cy < box.yMin(), "north": cy > box.yMax(),
                   "west": cx < box.xMin(), "east": cx > box.xMax()}[edge]
        if across and outside and (bond is None or abs(cx - x) + abs(cy - y) < abs(bond[0] - x) + abs(bond[1] - y)):
            bond = (cx, cy)
    if bond is None:
        stop(f"pad {inst.getName()} has no bond pad")

    direction, drive, domain = CELLS[cell]
    if cell in SUPPLY_CELLS:
        name = SUPPLY_CELLS[cell]
    else:
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        ports = [bterm for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            stop(f"pad {inst.getName()} does not reach exactly one port")
        name = ports[0].getName()
        io_type = ports[0].getIoType().lower()
        if io_type != direction:
            stop(f"port {name} is an {io_type}, but its pad {cell} is an {direction}")
    pads.append({
        "name": name, "instance": inst.getName(), "cell": cell, "edge": edge,
        "along": microns(bond[0] if along_x else bond[1]),
        "x": microns(bond[0]), "y": microns(bond[1]),
        "function": function_of(name), "direction": direction, "domain": domain, "drive": drive,
        "load": board_load(name, direction),
    })

by_edge = {edge: sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad["along"])
           for edge in EDGES}
for edge in EDGES:
    for position, pad in enumerate(by_edge[edge], 1):
        pad["position"] = position
print(f"pad list: {len(pads)} pads in {arguments.database}: "
      + ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES))

# OUTPUTS
if arguments.json:
    with open(arguments.json, "w") as handle:
        json.dump({"die": [microns(die.dx()), microns(die.dy())],
                   "pads": [pad for edge in EDGES for pad in by_edge[edge]]}, handle, indent=1)
if arguments.rst:
    columns = [("Pad", "name"), ("Cell", "cell"), ("Edge", "edge"), ("Position", "position"),
               ("X (um)", "x"), ("Y (um)", "y"), ("Function", "function"), ("Direction", "direction"),
               ("Supply domain", "domain"), ("Drive", "drive"), ("Board load", "load")]
    lines = [
        ".. Generated by scripts/pad_list.py from the routed database (make pad-list). Do not edit.",
        "",
        "Icefisher-ELR pad table",
        "=======================",
        "",
        f"The die is {microns(die.dx()):g} x {microns(die.dy()):g} um with its origin at the south-west "
        "corner. Each pad is",
        f"given by the centre of its {microns(bond_pads[0].getDX()):g} x {microns(bond_pads[0].getDY()):g} um "
        "bond pad on TopMetal2. Positions count from the west",
        "end of the south and north edges and from the south end of the west and east edges. Every signal",
        "pad has its core side on VDD. Board loads are those of the board constraints. The pinout picture",
        "(doc/img/pinout.png) is drawn from this table by scripts/pinout.py.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for index, (title, _) in enumerate(columns):
        lines.append(("   * - " if index == 0 else "     - ") + title)
    for edge in EDGES:
        for pad in by_edge[edge]:
            for index, (_, key) in enumerate(columns):
                value = pad[key]
                if key in ("x", "y"):
                    value = f"{value:.1f}"
                elif key == "name" and pad["cell"] not in SUPPLY_CELLS:
                    value = f"``{value}``"
                lines.append((("   * - " if index == 0 else "     - ") + str(value)).rstrip())
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# INTERFACE DOCUMENT
# The Ports table gives each port's direction and pad cell; the Pad list gives each edge's pads.
with open(arguments.interface) as handle:
    text = handle.read()


def list_table(heading):
    found = re.search(rf"^{re.escape(heading)}\n[-~=^]+\n(.*?)(?=^\S[^\n]*\n[-~=^]+\n|\Z)", text, re.S | re.M)
    if not found:
        stop(f"{arguments.interface} has no section {heading}")
    section = found.group(1)
    table = re.search(r"^\.\. list-table::.*?\n\n(.*?)(?:\n\n(?! )|\Z)", section, re.S | re.M)
    if not table:
        stop(f"{arguments.interface} section {heading} has no list-table")
    rows = []
    for line in table.group(1).split("\n"):
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            stop(f"cannot read the {heading} table of {arguments.interface}: {line.strip()}")
    return section, rows[1:]


def expand(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    step = -1 if high >= low else 1
    return [f"{bus.group(1)}[{index}]" for index in range(high, low + step, step)]


ports = {}
for row in list_table("Ports")[1]:
    if len(row) != 4:
        stop(f"cannot read the Ports row {row} of {arguments.interface}")
    names = re.findall(r"``([^`]+)``", row[0])
    if not names:
        stop(f"cannot read the Ports row {row} of {arguments.interface}")
    direction = {"in": "input", "out": "output"}.get(row[1])
    if direction is None:
        stop(f"cannot read the direction {row[1]} of {arguments.interface}")
    for name in names:
        for port in expand(name):
            ports[port] = (direction, row[2])

section, rows = list_table("Pad list")
convention = re.search(r"south and north west to east, east and west south to north", section)
if not convention:
    stop(f"{arguments.interface} does not give the reading direction of the Pad list")
listed = {}
for row in rows:
    found = re.fullmatch(r"(south|east|north|west)(?: \((\d+)\))?", row[0]) if len(row) == 2 else None
    if not found:
        stop(f"cannot read the Pad list row {row} of {arguments.interface}")
    items = []
    for item in [part.strip() for part in row[1].split(",")]:
        counted = re.fullmatch(r"(\d+) (VDD|VSS|IOVDD|IOVSS)", item)
        named = re.fullmatch(r"([\w\[\]]+)( \(middle\))?", item)
        if counted:
            items.append(("count", counted.group(2), int(counted.group(1))))
        elif named:
            items.append(("name", named.group(1), bool(named.group(2))))
        else:
            stop(f"cannot read the pad {item} in the {found.group(1)} row of {arguments.interface}")
    listed[found.group(1)] = (int(found.group(2)) if found.group(2) else None, items)

# COMPARISON
differences = []
for edge in EDGES:
    if edge not in listed:
        differences.append(f"the pad list has no {edge} row")
        continue
    total, items = listed[edge]
    placed = by_edge[edge]
    if total is not None and total != len(placed):
        differences.append(f"{edge}: the list gives {total} pads, the layout has {len(placed)}")

    # Contents: every named pad and every supply count.
    expected = {}
    for kind, name, value in items:
        expected[name] = expected.get(name, 0) + (value if kind == "count" else 1)
    found_counts = {}
    for pad in placed:
        found_counts[pad["name"]] = found_counts.get(pad["name"], 0) + 1
    for name in sorted(set(expected) | set(found_counts), key=natural):
        if expected.get(name, 0) != found_counts.get(name, 0):
            differences.append(f"{edge}: the list has {expected.get(name, 0)} x {name}, "
                               f"the layout {found_counts.get(name, 0)}")

    # Order: a row that names every pad is a placed order; a row with counts gives contents only.
    if all(kind == "name" for kind, _, _ in items):
        sequence = [name for _, name, _ in items]
        layout = [pad["name"] for pad in placed]
        for position, (wanted, there) in enumerate(zip(sequence, layout), 1):
            if wanted != there:
                differences.append(f"{edge} position {position} is {there}, the list has {wanted}")
                break
    else:
        print(f"pad list: {edge}: the list gives counts, so its contents are compared and not its order")

    # A pad listed in the middle of its edge has its centre within half a pad of the edge's middle.
    middle = microns(die.dx() if edge in ("south", "north") else die.dy()) / 2
    for kind, name, in_middle in items:
        if kind == "name" and in_middle:
            for pad in placed:
                if pad["name"] == name and abs(pad["along"] - middle) > 40:
                    differences.append(f"{edge}: {name} is at {pad['along']:.1f} um, not at the middle "
                                       f"({middle:.1f} um)")

# Cells and directions of the signal pads, and the supply cells.
signal_names = {pad["name"] for pad in pads if pad["cell"] not in SUPPLY_CELLS}
for name in sorted(set(ports) | signal_names, key=natural):
    if name not in signal_names:
        differences.append(f"port {name} of the Ports table has no pad")
        continue
    if name not in ports:
        differences.append(f"pad {name} is not in the Ports table")
        continue
    pad = next(pad for pad in pads if pad["name"] == name)
    direction, cell = ports[name]
    if pad["cell"] != cell:
        differences.append(f"{name} is on a {pad['cell']}, the Ports table gives {cell}")
    if pad["direction"] != direction:
        differences.append(f"{name} is an {pad['direction']}, the Ports table gives {direction}")
if len(pads) != 56:
    differences.append(f"the layout has {len(pads)} pads, not 56")

for difference in differences:
    print(f"pad list: {difference}")
if differences:
    plural = "" if len(differences) == 1 else "s"
    print(f"pad list: {len(differences)} difference{plural} from {arguments.interface}")
    print("PAD LIST FAIL")
    sys.exit(1)
print(f"pad list: {len(pads)} pads match the pad list and the Ports table of {arguments.interface}")
print("PAD LIST PASS")
