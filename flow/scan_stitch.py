import argparse
import json
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech

CHAINS = 4
BALANCE = 0.02          # longest chain over shortest, less one
COLUMN_WIDTH = 20000    # dbu, columns of a band lane
LOCKUP_MASTER = "sg13g2_dllrq_1"
TIE_HIGH_MASTER = "sg13g2_tiehi"
SCAN_CLOCK_PORT = "sys_clk"
TEST_MODE_PORT = "tst_mode"
SCAN_ENABLE_PORT = "tst_scan_en"
SCAN_IN_PORT = "adc_d[{}]"
SCAN_OUT_PORT = "out_d[{}]"
SCAN_OUT_NET = re.compile(r"(?:^|\.)scan_out\[(\d+)\]$")

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("stitched")
parser.add_argument("--report", required=True)
parser.add_argument("--json", required=True)
parser.add_argument("--netlist")
args = parser.parse_args()

tech = Tech()
design = Design(tech)


def fail(message):
    print(f"[ERROR SCAN-0001] {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# DATABASE
# The slow Liberty tells buffers, inverters and sequential cells apart.
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
if design.evalTclString(f"catch {{read_liberty {library}}} message") != "0":
    fail(design.evalTclString("set message"))
if not os.path.isfile(args.placed):
    fail(f"{args.placed} not found")
design.readDb(args.placed)
block = design.getBlock()
if block is None:
    fail(f"{args.placed} holds no design")
database = design.getDb()


def pins(master):
    return {mterm.getName() for mterm in master.getMTerms()}


drivers = {}


def driver(net):
    if net not in drivers:
        drivers[net] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return drivers[net]


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm else None
    if net is None:
        fail(f"{plain(inst.getName())}/{pin} is not connected")
    return net


def is_pad(inst):
    return inst.getMaster().getName().startswith("sg13g2_IOPad")


def is_tie(inst):
    master = inst.getMaster()
    return master.getName() in ("sg13g2_tiehi", "sg13g2_tielo")


def signal_inputs(inst):
    return [iterm.getMTerm().getName() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]


def through_buffers(net):
    while True:
        source = driver(net)
        if source is None or not design.isBuffer(source.getInst().getMaster()):
            return net
        net = input_net(source.getInst(), signal_inputs(source.getInst())[0])


# PADS BY QUERY
def pad_of(port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {port} not found")
    for iterm in bterm.getNet().getITerms():
        if is_pad(iterm.getInst()):
            return iterm.getInst()
    fail(f"port {port} has no pad")


def pad_core_net(port):
    net = pad_of(port).findITerm("p2c").getNet()
    if net is None:
        fail(f"the pad of {port} drives no core net")
    return net


scan_enable = pad_core_net(SCAN_ENABLE_PORT)
test_mode = pad_core_net(TEST_MODE_PORT)
scan_clock_pad = pad_of(SCAN_CLOCK_PORT)
scan_in = [pad_core_net(SCAN_IN_PORT.format(chain)) for chain in range(CHAINS)]
scan_out_pads = [pad_of(SCAN_OUT_PORT.format(chain)) for chain in range(CHAINS)]

# SCAN OUT PLACEHOLDERS
# Each placeholder is a tied net that reaches its out_d pad through the test-mode multiplexer.
placeholders = {}
for net in block.getNets():
    found = SCAN_OUT_NET.search(plain(net.getName()))
    if found:
        placeholders[int(found.group(1))] = net
if sorted(placeholders) != list(range(CHAINS)):
    fail(f"scan_out placeholder nets 0 to {CHAINS - 1} not found (found {sorted(placeholders)})")


def reaches(net, target, depth):
    if net == target:
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and not design.isSequential(inst.getMaster()) and not is_pad(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() and reaches(output.getNet(), target, depth - 1):
                    return True
    return False


for chain, net in placeholders.items():
    source = driver(net)
    if source is not None and not is_tie(source.getInst()):
        fail(f"{plain(net.getName())} is already driven by {plain(source.getInst().getName())}")
    if not reaches(net, scan_out_pads[chain].findITerm("c2p").getNet(), 6):
        fail(f"{plain(net.getName())} does not reach the pad of {SCAN_OUT_PORT.format(chain)}")

# SCAN FLOPS
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not design.isSequential(master) or "CLK" not in pins(master):
        continue
    if not {"SCD", "SCE", "Q"} <= pins(master):
        fail(f"flop {plain(inst.getName())} ({master.getName()}) is not a scan flop")
    for pin in ("SCD", "SCE"):
        net = inst.findITerm(pin).getNet()
        if net is not None and not (driver(net) and is_tie(driver(net).getInst())):
            fail(f"{plain(inst.getName())}/{pin} is already connected to {plain(net.getName())}; "
                 "the database is stitched")
    flops.append(inst)
if len(flops) < CHAINS:
    fail(f"only {len(flops)} scan flops")


# CLOCKS
# Each flop's clock is traced back to a pad. A test clock multiplexer (select on tst_mode) starts a
# tree of its own and is followed on its test input, which must lead to the scan clock pad. The
# odd number of inverters marks a flop that shifts on the falling edge.
clock_nets = {}


def trace_clock(inst):
    start = input_net(inst, "CLK")
    if start in clock_nets:
        return clock_nets[start]
    net = start
    inverted = False
    tree = None
    while True:
        source = driver(net)
        if source is None:
            fail(f"clock of {plain(inst.getName())} is undriven at {plain(net.getName())}")
        cell = source.getInst()
        master = cell.getMaster()
        if is_pad(cell):
            if cell != scan_clock_pad:
                fail(f"{plain(inst.getName())} is clocked by pad {plain(cell.getName())} in scan mode")
            clock_nets[start] = (tree or SCAN_CLOCK_PORT, inverted)
            return clock_nets[start]
        if design.isBuffer(master):
            net = input_net(cell, signal_inputs(cell)[0])
        elif design.isInverter(master):
            inverted = not inverted
            net = input_net(cell, signal_inputs(cell)[0])
        elif "GCLK" in pins(master):
            net = input_net(cell, "CLK")
        elif {"A0", "A1", "S"} <= pins(master):
            if through_buffers(input_net(cell, "S")) != test_mode:
                fail(f"clock multiplexer {plain(cell.getName())} is not selected by {TEST_MODE_PORT}")
            if tree is None:
                tree = plain(source.getNet().getName())
            net = input_net(cell, "A1")
        else:
            fail(f"clock of {plain(inst.getName())} passes {plain(cell.getName())} ({master.getName()})")


tree = {}
falling = {}
for inst in flops:
    tree[inst], falling[inst] = trace_clock(inst)


# SYNCHRONIZERS
# A first stage takes its data from another clock tree (or from a tie, in a reset synchronizer) and
# drives nothing but the data pin of one flop on its own tree: its second stage.
def loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        cell = iterm.getInst()
        if design.isBuffer(cell.getMaster()):
            for output in cell.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += loads(output.getNet())
        else:
            found.append(iterm)
    return found


second_stage = {}
for inst in flops:
    targets = []
    for pin in ("Q", "Q_N"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            targets += loads(iterm.getNet())
    if len(targets) != 1 or targets[0].getMTerm().getName() != "D":
        continue
    follower = targets[0].getInst()
    if follower not in tree or tree[follower] != tree[inst]:
        continue
    source = driver(through_buffers(input_net(inst, "D")))
    if source is None:
        continue
    origin = source.getInst()
    if is_tie(origin) or (origin in tree and tree[origin] != tree[inst]):
        second_stage[inst] = follower


# BANDS
# Flops are ordered band by band from the south of the core, each band being one macro of the
# west column and the channel below it. Metal2 to Metal4 are blocked over the macros, so a chain
# enters and leaves a band at the east edge of the core: it runs west along the lower half of the
# band, through the lower half of the channel, and back east along the upper halves.
core = block.getCoreArea()
column = sorted((inst for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getBBox().xMin() == core.xMin()),
                key=lambda inst: inst.getBBox().yMin())
bands = []
floor = core.yMin()
for macro in column:
    box = macro.getBBox()
    bands.append((floor, box.yMin(), box.yMax(), box.xMax()))
    floor = box.yMax()
bands.append((floor, (floor + core.yMax()) // 2, core.yMax(), core.xMin()))


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def band_key(inst):
    x, y = center(inst)
    index = next((number for number, band in enumerate(bands) if y < band[2]), len(bands) - 1)
    bottom, channel_top, top, channel_east = bands[index]
    middle = (bottom + channel_top) // 2 if x < channel_east else channel_top
    upper = y >= middle
    column = (x - core.xMin()) // COLUMN_WIDTH
    lane_column = column if upper else -column
    # snake along y inside each column of the lane
    lane_row = y if lane_column % 2 == 0 else -y
    return (index, upper, lane_column, lane_row, inst.getName())


order_of = sorted(flops, key=band_key)
key = {inst: rank for rank, inst in enumerate(order_of)}

# UNITS
# A synchronizer pair moves as one unit so that its first stage shifts straight into its second.
seconds = set(second_stage.values())
units = []
for inst in flops:
    if inst in seconds:
        continue
    units.append([inst, second_stage[inst]] if inst in second_stage else [inst])
units.sort(key=lambda unit: key[unit[0]])

# CHAIN HEADS
# Every chain starts on an adc_clk falling-edge flop, so that the scan input on adc_d reaches an
# adc_clk register first. In func and mbist the ADC input budget then times that path like the
# functional one, with no exception.
heads = [unit for unit in units if len(unit) == 1 and falling[unit[0]] and "adc_clk" in tree[unit[0]]]
if len(heads) < CHAINS:
    fail(f"only {len(heads)} adc_clk falling-edge flops for {CHAINS} chain heads")
heads = heads[:CHAINS]
units = [unit for unit in units if unit not in heads]

# PARTITION
# Contiguous stretches of the order with equal flop counts become the chains.
total = len(flops)
partitions = [[head] for head in heads]
taken = CHAINS
for unit in units:
    chain = min(CHAINS - 1, taken * CHAINS // total)
    partitions[chain].append(unit)
    taken += len(unit)


# ORDER
# Falling-edge flops lead their chain, one clock tree after another. Rising-edge flops follow in
# order; the largest tree forms the spine, and each smaller tree is visited as one block where
# its flops lie along the spine, so that the chain changes trees as seldom as possible.
def block_key(group):
    return statistics.median(key[unit[0]] for unit in group)


def order(partition):
    groups = {}
    for unit in partition:
        groups.setdefault((falling[unit[0]], tree[unit[0]]), []).append(unit)
    head = partition[0]
    groups[(falling[head[0]], tree[head[0]])].remove(head)
    leading = sorted((group for (edge, _), group in groups.items() if edge and group), key=block_key)
    rising = [group for (edge, _), group in groups.items() if not edge]
    sequence = [head] + [unit for group in leading for unit in group]
    if rising:
        spine = max(rising, key=lambda group: sum(len(unit) for unit in group))
        pieces = [(key[unit[0]], 0, [unit]) for unit in spine]
        pieces += [(block_key(group), 1, group) for group in rising if group is not spine]
        pieces.sort(key=lambda piece: (piece[0], piece[1]))
        sequence += [unit for _, _, group in pieces for unit in group]
    return [inst for unit in sequence for inst in unit]


chains = [order(partition) for partition in partitions]
lengths = [len(chain) for chain in chains]
if min(lengths) == 0 or max(lengths) > min(lengths) * (1 + BALANCE):
    fail(f"chain lengths {lengths} differ by more than {BALANCE:.0%}")


# STITCH
def output_net(inst):
    iterm = inst.findITerm("Q")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
        iterm.connect(net)
    return iterm.getNet()


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def place_beside(new, anchor, offset):
    x, y = anchor.getLocation()
    new.setLocation(x + offset, y)
    new.setPlacementStatus("PLACED")


# New cells take the supply nets of the core cells around them.
supplies = {}
for inst in block.getInsts():
    if inst.getMaster().isCore():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
                supplies[iterm.getMTerm().getName()] = iterm.getNet()
    if len(supplies) >= 2:
        break
if not supplies:
    print("[WARNING SCAN-0002] no core cell has a supply net yet; the latches and ties need global_connect")


def connect_supplies(inst):
    for iterm in inst.getITerms():
        net = supplies.get(iterm.getMTerm().getName())
        if iterm.getSigType() in ("POWER", "GROUND") and net is not None:
            iterm.connect(net)


lockup_master = database.findMaster(LOCKUP_MASTER)
tie_master = database.findMaster(TIE_HIGH_MASTER)
if lockup_master is None or tie_master is None:
    fail(f"{LOCKUP_MASTER} or {TIE_HIGH_MASTER} not in the libraries")

# A lockup latch holds the launching flop's old value while that flop's clock is high, so a later
# clock on the next tree cannot take the new one. Across a falling to rising edge the path has half
# a period already and needs none.
lockups = [[] for _ in range(CHAINS)]
for chain, members in enumerate(chains):
    net = scan_in[chain]
    previous = None
    for inst in members:
        if previous is not None:
            net = output_net(previous)
            if falling[previous] == falling[inst] and tree[previous] != tree[inst]:
                name = f"scan_lockup_{chain}_{len(lockups[chain])}"
                latch = odb.dbInst_create(block, lockup_master, name)
                tie = odb.dbInst_create(block, tie_master, f"{name}_tie")
                tie_net = odb.dbNet_create(block, f"{name}_reset_n")
                latch_net = odb.dbNet_create(block, f"{name}_q")
                tie.findITerm("L_HI").connect(tie_net)
                connect(latch, "RESET_B", tie_net)
                connect(latch, "D", net)
                connect(latch, "GATE_N", input_net(previous, "CLK"))
                latch.findITerm("Q").connect(latch_net)
                place_beside(latch, previous, 0)
                place_beside(tie, previous, lockup_master.getWidth())
                connect_supplies(latch)
                connect_supplies(tie)
                lockups[chain].append((plain(previous.getName()), plain(inst.getName())))
                net = latch_net
        connect(inst, "SCD", net)
        connect(inst, "SCE", scan_enable)
        previous = inst

    # The chain end takes over the placeholder's loads, and the tie that held it goes.
    placeholder = placeholders[chain]
    end = output_net(members[-1])
    for iterm in list(placeholder.getITerms()):
        if iterm.isOutputSignal() and is_tie(iterm.getInst()):
            tie = iterm.getInst()
            iterm.disconnect()
            odb.dbInst_destroy(tie)
        else:
            iterm.disconnect()
            iterm.connect(end)
    odb.dbNet_destroy(placeholder)


# REPORT
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def pin_location(iterm):
    _, x, y = iterm.getAvgXY()
    return x, y


records = []
for chain, members in enumerate(chains):
    points = [pin_location(scan_in[chain].getFirstOutput())]
    points += [center(inst) for inst in members]
    points.append(pin_location(scan_out_pads[chain].findITerm("c2p")))
    wire = sum(distance(a, b) for a, b in zip(points, points[1:]))
    trees = {}
    for inst in members:
        label = f"{tree[inst]} {'falling' if falling[inst] else 'rising'}"
        trees[label] = trees.get(label, 0) + 1
    records.append({
        "chain": chain,
        "scan_in": SCAN_IN_PORT.format(chain),
        "scan_out": SCAN_OUT_PORT.format(chain),
        "length": len(members),
        "head": plain(members[0].getName()),
        "tail": plain(members[-1].getName()),
        "trees": trees,
        "lockups": [{"from": a, "to": b} for a, b in lockups[chain]],
        "wire_um": round(block.dbuToMicrons(wire)),
        "flops": [plain(inst.getName()) for inst in members],
    })

summary = {
    "source": args.placed,
    "flops": total,
    "lengths": lengths,
    "synchronizers": [{"first": plain(a.getName()), "second": plain(b.getName())}
                      for a, b in sorted(second_stage.items(), key=lambda pair: pair[0].getName())],
    "chains": records,
}
with open(args.json, "w") as handle:
    json.dump(summary, handle, indent=1)

with open(args.report, "w") as handle:
    handle.write(f"scan chains stitched from {args.placed}\n")
    handle.write(f"{total} scan flops, lengths {min(lengths)} to {max(lengths)} "
                 f"({100.0 * (max(lengths) - min(lengths)) / min(lengths):.2f}% apart)\n\n")
    handle.write(f"{'chain':>5} {'in':>9} {'out':>8} {'length':>7} {'lockups':>7} {'wire_um':>9}  trees\n")
    for record in records:
        trees = ", ".join(f"{label} {count}" for label, count in record["trees"].items())
        handle.write(f"{record['chain']:>5} {record['scan_in']:>9} {record['scan_out']:>8} "
                     f"{record['length']:>7} {len(record['lockups']):>7} {record['wire_um']:>9}  {trees}\n")
    handle.write("\nsynchronizer pairs kept together\n")
    for pair in summary["synchronizers"]:
        handle.write(f"  {pair['first']} -> {pair['second']}\n")
    handle.write("\nlockup latches\n")
    for record in records:
        for lockup in record["lockups"]:
            handle.write(f"  chain {record['chain']}: {lockup['from']} -> {lockup['to']}\n")
    handle.write("\nchain ends\n")
    for record in records:
        handle.write(f"  {record['chain']}: {record['head']} ... {record['tail']}\n")
with open(args.report) as handle:
    print(handle.read(), end="")

design.writeDb(args.stitched)

# Bond pads, pad-ring fillers and corners carry no logic, so the netlist leaves them out.
if args.netlist:
    physical = {inst.getMaster().getName() for inst in block.getInsts()
                if inst.getMaster().getType() in ("COVER", "COVER_BUMP", "PAD_SPACER", "CORE_SPACER")}
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {args.netlist}")
