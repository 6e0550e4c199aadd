import itertools
import os
import re
import sys

from openroad import Design, Tech

CHAINS = 4
BALANCE = 0.02
SCAN_IN_PORT = "adc_d[{}]"
SCAN_OUT_PORT = "out_d[{}]"
SCAN_ENABLE_PORT = "tst_scan_en"
TEST_MODE_PORT = "tst_mode"
SCAN_CLOCK_PORT = "sys_clk"
MAX_CONE_CELLS = 40

problems = []


def stop(message):
    print(f"scan chains: {message}")
    print("SCAN CHAINS FAIL")
    sys.exit(1)


def problem(message):
    problems.append(message)


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) != 2:
    stop("usage: openroad -python -exit scripts/scan_chains.py DATABASE.odb")
path = sys.argv[1]
if not os.path.isfile(path) or os.path.getsize(path) == 0:
    stop(f"cannot read {path}")

# DATABASE
tech = Tech()
design = Design(tech)
library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
if design.evalTclString(f"catch {{read_liberty {library}}}") != "0":
    stop(f"cannot read {library}")
try:
    design.readDb(path)
except Exception as error:
    stop(f"cannot read {path}: {error}")
block = design.getBlock()
if block is None:
    stop(f"{path} holds no design")

# CELLS
masters = {}


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if name not in masters:
        pins = {mterm.getName() for mterm in master.getMTerms()}
        if name.startswith("sg13g2_IOPad"):
            masters[name] = "pad"
        elif design.isSequential(master) and "CLK" in pins:
            masters[name] = "scan" if {"SCD", "SCE"} <= pins else "flop"
        elif design.isSequential(master):
            masters[name] = "latch"
        elif "GCLK" in pins:
            masters[name] = "gate"
        elif design.isBuffer(master):
            masters[name] = "buffer"
        elif design.isInverter(master):
            masters[name] = "inverter"
        elif master.isBlock():
            masters[name] = "macro"
        else:
            masters[name] = "logic"
    return masters[name]


drivers = {}


def driver(net):
    if net not in drivers:
        drivers[net] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return drivers[net]


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def only_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def back_through_buffers(net):
    while net is not None:
        source = driver(net)
        if source is None or kind(source.getInst()) != "buffer":
            return net
        net = only_input(source.getInst())
    return None


def pad_net(port, pin):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        stop(f"port {port} not found")
    for iterm in bterm.getNet().getITerms():
        if kind(iterm.getInst()) == "pad":
            net = net_of(iterm.getInst(), pin)
            if net is None:
                stop(f"the pad of {port} has nothing on {pin}")
            return net
    stop(f"port {port} has no pad")


scan_in = [pad_net(SCAN_IN_PORT.format(chain), "p2c") for chain in range(CHAINS)]
scan_out = [pad_net(SCAN_OUT_PORT.format(chain), "c2p") for chain in range(CHAINS)]
scan_enable = pad_net(SCAN_ENABLE_PORT, "p2c")
test_mode = pad_net(TEST_MODE_PORT, "p2c")
scan_clock = pad_net(SCAN_CLOCK_PORT, "p2c")

flops = [inst for inst in block.getInsts() if kind(inst) == "scan"]
for inst in block.getInsts():
    if kind(inst) == "flop":
        problem(f"{plain(inst.getName())} is not a scan flop")
if not flops:
    stop(f"{path} has no scan flops")

# CLOCK TREES
# Scan mode puts every flop on the sys_clk pad; a test clock multiplexer starts a tree of its own.
clock_nets = {}


def clock_of(inst, pin="CLK"):
    start = net_of(inst, pin)
    if start is None:
        return None
    if start in clock_nets:
        return clock_nets[start]
    net, inverted, tree = start, False, None
    for _ in range(200):
        if net == scan_clock:
            clock_nets[start] = (tree or SCAN_CLOCK_PORT, inverted)
            return clock_nets[start]
        source = driver(net) if net is not None else None
        if source is None:
            break
        cell = source.getInst()
        cell_kind = kind(cell)
        if cell_kind == "buffer":
            net = only_input(cell)
        elif cell_kind == "inverter":
            net, inverted = only_input(cell), not inverted
        elif cell_kind == "gate":
            net = net_of(cell, "CLK")
        elif {"A0", "A1", "S"} <= {iterm.getMTerm().getName() for iterm in cell.getITerms()}:
            if back_through_buffers(net_of(cell, "S")) != test_mode:
                break
            tree = tree or plain(source.getNet().getName())
            net = net_of(cell, "A1")
        else:
            break
    clock_nets[start] = None
    return None


clock = {}
for inst in flops:
    clock[inst] = clock_of(inst)
    if clock[inst] is None:
        problem(f"{plain(inst.getName())} is not clocked from {SCAN_CLOCK_PORT} in scan mode")


# SCAN ENABLE
for inst in flops:
    if back_through_buffers(net_of(inst, "SCE")) != scan_enable:
        problem(f"{plain(inst.getName())}/SCE does not come from {SCAN_ENABLE_PORT}")


# CHAINS
# From a net, the shift path runs through buffers, inverters and lockup latches to scan data pins.
def shift_targets(net, inverted=False, latches=()):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        cell = iterm.getInst()
        pin = iterm.getMTerm().getName()
        cell_kind = kind(cell)
        if cell_kind == "scan" and pin == "SCD":
            found.append((cell, inverted, latches))
        elif cell_kind in ("buffer", "inverter"):
            for output in output_nets(cell):
                found += shift_targets(output, inverted ^ (cell_kind == "inverter"), latches)
        elif cell_kind == "latch" and pin == "D":
            for output in output_nets(cell):
                found += shift_targets(output, inverted, latches + (cell,))
    return found


chains = []
chain_of = {}
lockups = {}
for chain in range(CHAINS):
    members = []
    net = scan_in[chain]
    while True:
        targets = shift_targets(net)
        if not targets:
            break
        if len(targets) > 1:
            problem(f"chain {chain} forks after {plain(members[-1].getName()) if members else 'its scan input'}")
            break
        inst, inverted, latches = targets[0]
        if inverted:
            problem(f"chain {chain} inverts before {plain(inst.getName())}")
        if inst in chain_of:
            problem(f"{plain(inst.getName())} is reached again by chain {chain} (also chain {chain_of[inst]})")
            break
        if members:
            lockups[(members[-1], inst)] = latches
        chain_of[inst] = chain
        members.append(inst)
        net = net_of(inst, "Q")
        if net is None:
            break
    chains.append(members)

missing = [inst for inst in flops if inst not in chain_of]
if missing:
    problem(f"{len(missing)} scan flops are on no chain, for example {plain(missing[0].getName())}")

lengths = [len(members) for members in chains]
if min(lengths) == 0 or max(lengths) > min(lengths) * (1 + BALANCE):
    problem(f"chain lengths {lengths} differ by more than {BALANCE:.0%}")

# SCAN OUTPUTS
# Under tst_mode = 1 each out_d pad must repeat its chain's last flop, whatever the other inputs of
# the multiplexer hold. The cone is evaluated from the Liberty functions of its cells.
functions = {}


def function(inst, pin):
    name = f"{inst.getMaster().getName()}/{pin}"
    if name not in functions:
        text = design.evalTclString(f"[get_lib_pins {name}] function")
        functions[name] = parse(text) if text else None
    return functions[name]


def parse(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            right = both()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            right = unary()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return left

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda v: 1 - inner(v)
        token = take()
        if token == "(":
            inner = either()
            take()
        elif token in ("0", "1"):
            inner = (lambda constant: lambda v: constant)(int(token))
        else:
            inner = (lambda name: lambda v: v[name])(token)
        while peek() == "'":
            take()
            inner = (lambda a: lambda v: 1 - a(v))(inner)
        return inner

    return either()


def cone(net, cells, sources):
    source = driver(net)
    if net == test_mode or source is None or kind(source.getInst()) in ("scan", "flop", "latch", "pad", "macro"):
        sources.add(net)
        return
    cell = source.getInst()
    if cell in cells:
        return
    cells[cell] = source.getMTerm().getName()
    if len(cells) > MAX_CONE_CELLS:
        return
    for iterm in cell.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            cone(iterm.getNet(), cells, sources)


def evaluate(net, values, cells):
    if net in values:
        return values[net]
    cell = driver(net).getInst()
    inputs = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values, cells)
              for iterm in cell.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
    values[net] = function(cell, cells[cell])(inputs)
    return values[net]


for chain, members in enumerate(chains):
    if not members:
        continue
    end = net_of(members[-1], "Q")
    cells, sources = {}, set()
    cone(scan_out[chain], cells, sources)
    if len(cells) > MAX_CONE_CELLS or any(function(cell, pin) is None for cell, pin in cells.items()):
        problem(f"the logic before {SCAN_OUT_PORT.format(chain)} cannot be evaluated")
        continue
    if end not in sources or test_mode not in sources:
        problem(f"{SCAN_OUT_PORT.format(chain)} does not depend on {plain(members[-1].getName())} and {TEST_MODE_PORT}")
        continue
    others = [net for net in sources if net not in (end, test_mode)]
    if len(others) > 12:
        problem(f"the logic before {SCAN_OUT_PORT.format(chain)} has too many inputs")
        continue
    for bits in itertools.product((0, 1), repeat=len(others) + 1):
        values = dict(zip(others, bits[1:]))
        values[test_mode] = 1
        values[end] = bits[0]
        if evaluate(scan_out[chain], values, cells) != bits[0]:
            problem(f"{SCAN_OUT_PORT.format(chain)} does not follow {plain(members[-1].getName())} under {TEST_MODE_PORT} = 1")
            break


# SYNCHRONIZERS
# A first stage takes data from another clock tree or a tie and drives, apart from scan data pins,
# only the data pin of one flop on its own tree. Its chain must go straight on to that flop.
def functional_loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        cell = iterm.getInst()
        if kind(cell) == "buffer":
            for output in output_nets(cell):
                found += functional_loads(output)
        elif not (kind(cell) == "scan" and iterm.getMTerm().getName() == "SCD"):
            found.append(iterm)
    return found


def is_tie(inst):
    return inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")


first_stages = {}
for inst in flops:
    loads = []
    for pin in ("Q", "Q_N"):
        net = net_of(inst, pin)
        if net is not None:
            loads += functional_loads(net)
    if len(loads) != 1 or loads[0].getMTerm().getName() != "D" or kind(loads[0].getInst()) != "scan":
        continue
    second = loads[0].getInst()
    if clock.get(second) is None or clock[second][0] != (clock[inst] or (None,))[0]:
        continue
    data = back_through_buffers(net_of(inst, "D"))
    source = driver(data) if data is not None else None
    if source is None:
        continue
    origin = source.getInst()
    if is_tie(origin) or (origin in clock and clock[origin] and clock[origin][0] != clock[inst][0]):
        first_stages[inst] = second

for first, second in first_stages.items():
    if first not in chain_of:
        continue
    members = chains[chain_of[first]]
    position = members.index(first)
    if position == len(members) - 1:
        problem(f"chain {chain_of[first]} ends on synchronizer first stage {plain(first.getName())}")
    elif members[position + 1] != second:
        problem(f"synchronizer first stage {plain(first.getName())} shifts into "
                f"{plain(members[position + 1].getName())}, not its second stage {plain(second.getName())}")

# EDGES AND TREES
# Falling-edge flops lead their chain. Between two flops of one edge on different trees the shift
# path needs a lockup latch, opened by the launching flop's clock and never reset.
for chain, members in enumerate(chains):
    rising_seen = False
    for previous, inst in zip([None] + members, members):
        if clock.get(inst) is None:
            continue
        tree, falling = clock[inst]
        if falling and rising_seen:
            problem(f"falling-edge flop {plain(inst.getName())} follows a rising-edge flop in chain {chain}")
        rising_seen = rising_seen or not falling
        if previous is None or clock.get(previous) is None:
            continue
        if clock[previous][1] == falling and clock[previous][0] != tree:
            latches = lockups.get((previous, inst), ())
            if len(latches) != 1:
                problem(f"no lockup latch between {plain(previous.getName())} and {plain(inst.getName())}")
            elif clock_of(latches[0], "GATE_N") != clock[previous]:
                problem(f"lockup latch {plain(latches[0].getName())} is not clocked like {plain(previous.getName())}")
            else:
                reset = back_through_buffers(net_of(latches[0], "RESET_B"))
                source = driver(reset) if reset is not None else None
                if source is None or source.getInst().getMaster().getName() != "sg13g2_tiehi":
                    problem(f"lockup latch {plain(latches[0].getName())} has RESET_B not tied high")

# RESULT
print(f"scan chains in {path}: {len(flops)} scan flops, {len(first_stages)} synchronizer first stages")
print(f"{'chain':>5} {'in':>9} {'out':>8} {'length':>7} {'lockups':>7}  tail")
for chain, members in enumerate(chains):
    latches = sum(len(lockups.get(pair, ())) for pair in zip(members, members[1:]))
    tail = plain(members[-1].getName()) if members else "-"
    print(f"{chain:>5} {SCAN_IN_PORT.format(chain):>9} {SCAN_OUT_PORT.format(chain):>8} {len(members):>7} {latches:>7}  {tail}")
for message in problems[:50]:
    print(f"scan chains: {message}")
if len(problems) > 50:
    print(f"scan chains: {len(problems) - 50} more problems")
if problems:
    print("SCAN CHAINS FAIL")
    sys.exit(1)
print(f"lengths {min(lengths)} to {max(lengths)}, within {BALANCE:.0%}")
print("SCAN CHAINS PASS")
