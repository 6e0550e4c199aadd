import sys

import odb
from openroad import Design, Tech

# Nets this wide (clocks, resets, broadcast buses) say nothing about which bank a cell serves.
LOCAL_FANOUT = 16
ROUNDS = 4

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def fail(message):
    print(f"[ERROR FLW-0040] {message}")
    sys.exit(1)


# CHANNELS
# The column of macros on the west edge of the core leaves one channel below each macro. Its
# only way out is its east end, since Metal2 to Metal4 are blocked over the macros.
core = block.getCoreArea()
column = sorted((inst for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getBBox().xMin() == core.xMin()),
                key=lambda inst: inst.getBBox().yMin())
if len(column) != 9:
    fail(f"expected 9 macros on the west edge of the core, found {len(column)}")

channels = []
floor = core.yMin()
for macro in column:
    box = macro.getBBox()
    owner = macro.getName()[:-len(".u_sram.u_macro")]
    channels.append((owner, box.xMin(), floor, box.xMax(), box.yMin()))
    floor = box.yMax()

# MEMBERS
# A channel holds its macro's slice and the logic of u_stack that serves only that bank. Such
# logic is found by its nets: a cell joins a bank when the members it meets on narrow nets belong to
# that one bank and make up at least half of its neighbours, repeated for a few rounds outward from
# the slice. A cell with one member among many other neighbours is shared logic: route-2 took such
# cells in on a single member, and its worst paths then ran from the column's mouth 500 um into a
# channel and back.
member = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    for index, (owner, *_) in enumerate(channels):
        if inst.getName().startswith(owner + "."):
            member[inst] = index
            break

candidates = [inst for inst in block.getInsts()
              if inst not in member and inst.getName().startswith("u_core.u_stack.")
              and not inst.getMaster().isBlock()]


def neighbours(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getITermCount() > LOCAL_FANOUT:
            continue
        for other in net.getITerms():
            if other.getInst() is not inst:
                yield other.getInst()


for _ in range(ROUNDS):
    joined = {}
    for inst in candidates:
        if inst in member:
            continue
        others = {other.getName(): other for other in neighbours(inst)}
        others.pop(inst.getName(), None)
        banks = {member[other] for other in others.values() if other in member}
        inside = sum(1 for other in others.values() if other in member)
        if len(banks) == 1 and 2 * inside >= len(others):
            joined[inst] = banks.pop()
    member.update(joined)

# GROUPS
# One group for each bank channel. The tmem channel is left open: the track and output logic that
# shares it would otherwise crowd the narrow way between the column and wmem. Global placement diverged with the groups in fence regions (each region
# took the whole macro area as its own), so the placement stage places them in steps and makes
# the fences only for legalization.
for index, (owner, x0, y0, x1, y1) in enumerate(channels):
    if ".u_stack." not in owner:
        continue
    name = f"channel_{index}"
    group = odb.dbGroup_create(block, name)
    cells = [inst for inst, bank in member.items() if bank == index]
    area = 0
    for inst in cells:
        group.addInst(inst)
        area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    fill = 100.0 * area / ((x1 - x0) * (y1 - y0))
    print(f"GROUP {name} {owner}: {len(cells)} cells, {fill:.1f}% of the channel")
    if fill > 60.0:
        fail(f"{name} would be {fill:.1f}% full")

design.writeDb(sys.argv[2])
