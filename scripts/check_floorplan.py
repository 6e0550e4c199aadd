import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD: run again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__] + sys.argv[1:])

# TARGETS
UTILIZATION = 52.0              # percent, (cells + macros) / core rows, from the synthesized netlist
UTILIZATION_TOLERANCE = 0.5
MIN_CHANNEL = 50.0              # pin channel below each macro, um
MIN_HALO = 5.0                  # keep-out around each macro, um
BANK_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SMALL_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SIGNAL_LAYERS = ("Metal1", "Metal5")
POWER_LAYERS = {"TopMetal1", "TopMetal2"}
SOUTH = ["adc_d[0]", "adc_d[1]", "adc_d[2]", "adc_d[3]", "adc_d[4]", "adc_d[5]", "adc_clk",
         "adc_d[6]", "adc_d[7]", "adc_d[8]", "adc_d[9]", "adc_d[10]", "adc_d[11]",
         "iovdd", "iovss", "out_d[0]", "out_d[1]", "out_stb", "out_d[2]", "out_d[3]"]
EDGES = {
    "west": {"vdd": 4, "vss": 4, "iovdd": 2, "iovss": 2},
    "north": {"vdd": 3, "vss": 2, "iovdd": 2, "iovss": 1, "sys_clk": 1, "sys_rst_n": 1,
              "tst_mode": 1, "tst_scan_en": 1},
    "east": {"vdd": 1, "vss": 2, "iovdd": 1, "iovss": 1, "spi_sclk": 1, "spi_cs_n": 1,
             "spi_mosi": 1, "spi_miso": 1, "sts_pps": 1, "sts_irq": 1, "sts_lock": 1},
}
SUPPLY_KINDS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
                "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL cannot read {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL {path} holds no design")
        sys.exit(1)
    return block


flow_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
if flow_dir.endswith(".odb"):
    flow_dir = os.path.dirname(flow_dir)
start = load(os.path.join(flow_dir, "1_floorplan.odb"))
block = load(os.path.join(flow_dir, "5_place.odb"))
um = block.dbuToMicrons


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


# UTILIZATION
core = start.getCoreArea()
core_area = um(core.dx()) * um(core.dy())
cells = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
            for i in start.getInsts() if i.getMaster().isCore())
macro_insts = [i for i in start.getInsts() if i.getMaster().isBlock()]
macros = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in macro_insts)
utilization = 100 * (cells + macros) / core_area
column_floor = sum(um(i.getMaster().getHeight()) + MIN_CHANNEL for i in macro_insts)
held_by_column = um(core.dy()) <= column_floor + 3.78 and utilization < UTILIZATION
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE or held_by_column,
      f"starting utilization {utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
      f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um)")
check(box_um(block.getDieArea()) == box_um(start.getDieArea())
      and box_um(block.getCoreArea()) == box_um(start.getCoreArea()),
      "placed die and core equal the floorplan's")
placed_cells = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                   for i in block.getInsts() if i.getMaster().isCore())
print(f"INFO placed utilization {100 * (placed_cells + macros) / core_area:.2f}% "
      f"(cells {placed_cells:.0f} um2)")

# MACROS
core_lx, core_ly, core_ux, core_uy = box_um(block.getCoreArea())
banks = {}
small = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == BANK_MACRO:
        found = re.search(r"u_stack.*bank(?:_slice_|\\?\[)?(\d+)", inst.getName())
        banks[int(found.group(1)) if found else -1 - len(banks)] = inst
    elif master == SMALL_MACRO:
        found = re.search(r"(wmem|tmem)", inst.getName())
        small[found.group(1) if found else inst.getName()] = inst
check(sorted(banks) == list(range(8)) and sorted(small) == ["tmem", "wmem"],
      f"macros found: banks {sorted(banks)}, {sorted(small)}")
column = [banks[b] for b in sorted(banks)] + [small[k] for k in ("tmem",) if k in small]
wmem = small.get("wmem")
every_macro = column + ([wmem] if wmem else [])

for inst in every_macro:
    master = inst.getMaster()
    bottom_pins = all(
        min(geometry.yMin() for port in mterm.getMPins() for geometry in port.getGeometry()) == 0
        for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    check(inst.getOrient() == "R0" and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
          and bottom_pins,
          f"{inst.getName()} is R0, fixed, with every signal pin on its bottom edge")

grid = block.getTech().getManufacturingGrid()
core_box = block.getCoreArea()
illegal = []
for inst in every_macro:
    box = inst.getBBox()
    inside = (core_box.xMin() <= box.xMin() and box.xMax() <= core_box.xMax()
              and core_box.yMin() <= box.yMin() and box.yMax() <= core_box.yMax())
    overlaps = any(other is not inst and box.xMin() < other.getBBox().xMax() and other.getBBox().xMin() < box.xMax()
                   and box.yMin() < other.getBBox().yMax() and other.getBBox().yMin() < box.yMax()
                   for other in every_macro)
    if not inside or overlaps or box.xMin() % grid or box.yMin() % grid:
        illegal.append(inst.getName())
check(not illegal, f"every macro inside the core, on the {um(grid)} um grid and clear of the others "
      f"({', '.join(illegal) or 'all legal'})")

ordered = sorted(column, key=lambda inst: inst.getBBox().yMin())
check(ordered == column and all(abs(um(inst.getBBox().xMin()) - core_lx) < 0.01 for inst in column),
      "bank0 to bank7 then tmem stand in one column against the west core edge, bank0 lowest")
if wmem:
    wx0, wy0, wx1, wy1 = box_um(wmem.getBBox())
    check(abs(wx1 - core_ux) < 0.01 and abs(wy1 - core_uy) < 0.01,
          f"wmem sits in the north-east core corner at ({wx0:.2f}, {wy0:.2f})")

# CHANNELS AND KEEP-OUTS
for inst in every_macro:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    below = [box_um(other.getBBox())[3] for other in every_macro
             if other is not inst and box_um(other.getBBox())[3] <= y0
             and box_um(other.getBBox())[0] < x1 and box_um(other.getBBox())[2] > x0]
    channel = y0 - max(below + [core_ly])
    check(channel >= MIN_CHANNEL - 0.01, f"{inst.getName()} has a {channel:.2f} um pin channel")

blockages = [box_um(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
rows = [box_um(r.getBBox()) for r in block.getRows()]
for inst in every_macro:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    keep = (x0 - MIN_HALO, y0 - MIN_HALO, x1 + MIN_HALO, y1 + MIN_HALO)
    covered = any(b[0] <= keep[0] + 0.01 and b[1] <= keep[1] + 0.01 and b[2] >= keep[2] - 0.01
                  and b[3] >= keep[3] - 0.01 for b in blockages)
    no_rows = not any(r[0] < keep[2] and r[2] > keep[0] and r[1] < keep[3] and r[3] > keep[1]
                      for r in rows)
    check(covered and no_rows, f"{inst.getName()} keeps {MIN_HALO} um free of rows and cells by a blockage")
intruders = []
for inst in block.getInsts():
    if not inst.getMaster().isCore():
        continue
    a = box_um(inst.getBBox())
    for macro in every_macro:
        m = box_um(macro.getBBox())
        if a[0] < m[2] + MIN_HALO and a[2] > m[0] - MIN_HALO and a[1] < m[3] + MIN_HALO and a[3] > m[1] - MIN_HALO:
            intruders.append(inst.getName())
check(not intruders, f"no standard cell inside a macro keep-out ({len(intruders)} found)")

# PADS
die_lx, die_ly, die_ux, die_uy = box_um(block.getDieArea())
edges = {"south": [], "west": [], "north": [], "east": []}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("sg13g2_IOPad"):
        continue
    if master in SUPPLY_KINDS:
        name = SUPPLY_KINDS[master]
    else:
        net = inst.findITerm("pad").getNet()
        ports = [b.getName() for b in net.getBTerms()] if net else []
        name = ports[0] if len(ports) == 1 else inst.getName()
    x0, y0, x1, y1 = box_um(inst.getBBox())
    distances = {"south": y0 - die_ly, "north": die_uy - y1, "west": x0 - die_lx, "east": die_ux - x1}
    edge = min(distances, key=distances.get)
    along = x0 if edge in ("south", "north") else y0
    edges[edge].append((along, name, inst))
for edge in edges:
    edges[edge].sort(key=lambda item: item[0])
count = sum(len(pads) for pads in edges.values())
check(count == 56, f"{count} pads")
south = [name for _, name, _ in edges["south"]]
check(south == SOUTH, "south edge holds its 20 pads in the previous part's order")
for edge, wanted in EDGES.items():
    found = {}
    for _, name, _ in edges[edge]:
        found[name] = found.get(name, 0) + 1
    check(found == wanted, f"{edge} edge holds {', '.join(f'{n} {k}' for k, n in sorted(wanted.items()))}")
clock = [inst for _, name, inst in edges["north"] if name == "sys_clk"]
if clock:
    x0, _, x1, _ = box_um(clock[0].getBBox())
    check(abs((x0 + x1) / 2 - (die_lx + die_ux) / 2) <= 1.0, "sys_clk sits in the middle of the north edge")
abutting = []
for edge, pads in edges.items():
    for (_, name_a, a), (_, name_b, b) in zip(pads, pads[1:]):
        if name_a in SUPPLY_KINDS.values() and name_b in SUPPLY_KINDS.values():
            ax, ay, bx, by = box_um(a.getBBox())[2], box_um(a.getBBox())[3], box_um(b.getBBox())[0], box_um(b.getBBox())[1]
            gap = bx - ax if edge in ("south", "north") else by - ay
            if gap <= 0:
                abutting.append(f"{a.getName()}|{b.getName()}")
check(not abutting, f"no two supply pads abut ({', '.join(abutting) or 'none'})")

# POWER
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        check(False, f"{net_name} exists")
        continue
    wires = [box for wire in net.getSWires() for box in wire.getWires() if not box.isVia()]
    layers = {box.getTechLayer().getName() for box in wires}
    check({"TopMetal1", "TopMetal2"} <= layers and all(
        layer in POWER_LAYERS | {"Metal1", "Metal5"} for layer in layers),
        f"{net_name} ring and straps on TopMetal1/TopMetal2, rails on Metal1 (layers {sorted(layers)})")
    rings = {box.getTechLayer().getName() for box in wires if box.getWireShapeType() == "RING"}
    check(rings == POWER_LAYERS, f"{net_name} core ring on {sorted(rings)}")
    rails = [box for box in wires if box.getTechLayer().getName() == "Metal1"]
    check(rails and all(box.getWireShapeType() == "FOLLOWPIN" for box in rails),
          f"{net_name} Metal1 carries only the {len(rails)} row rails")
    straps = [box_um(box) for box in wires
              if box.getTechLayer().getName() == "Metal5" and box.getWireShapeType() == "STRIPE"]
    outside = [s for s in straps if not any(
        s[0] >= box_um(m.getBBox())[0] - MIN_HALO and s[2] <= box_um(m.getBBox())[2] + MIN_HALO
        and s[1] >= box_um(m.getBBox())[1] and s[3] <= box_um(m.getBBox())[3] for m in every_macro)]
    # every Metal4 supply pin of the net on every SRAM is crossed by a strap of the net
    missed = 0
    pin_names = {"VDD": ("VDD!", "VDDARRAY!"), "VSS": ("VSS!",)}[net_name]
    for macro in every_macro:
        mx, my = um(macro.getLocation()[0]), um(macro.getLocation()[1])
        for mterm in macro.getMaster().getMTerms():
            if mterm.getName() not in pin_names:
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    px0, py0 = mx + um(shape.xMin()), my + um(shape.yMin())
                    px1, py1 = mx + um(shape.xMax()), my + um(shape.yMax())
                    if not any(s[0] <= px0 + 0.005 and s[2] >= px1 - 0.005 and s[1] >= py0 - 0.005 and s[3] <= py1 + 0.005 for s in straps):
                        missed += 1
    check(not outside and not missed,
          f"{net_name} Metal5 straps cross every SRAM supply pin and lie over SRAMs only "
          f"({len(outside)} outside, {missed} pins not crossed)")
    other_metal5 = [box for box in wires if box.getTechLayer().getName() == "Metal5"
                    and box.getWireShapeType() != "STRIPE" and (box.getDX() > 10 * block.getDbUnitsPerMicron()
                                                                 or box.getDY() > 10 * block.getDbUnitsPerMicron())]
    check(not other_metal5, f"{net_name} has no other Metal5 wire than via landings ({len(other_metal5)} found)")
    # A pad feeds the ring when a strap from the ring reaches the pad ring within one pad width of it.
    kind = net_name.lower()
    pad_band = {"west": lambda b: um(b.xMin()) < die_lx + 320, "east": lambda b: um(b.xMax()) > die_ux - 320,
                "north": lambda b: um(b.yMax()) > die_uy - 320, "south": lambda b: um(b.yMin()) < die_ly + 320}
    fed = {edge: 0 for edge in edges}
    pads = {edge: 0 for edge in edges}
    for edge, items in edges.items():
        vertical = edge in ("west", "east")
        straps = [(um(b.yMin() + b.yMax()) / 2 if vertical else um(b.xMin() + b.xMax()) / 2)
                  for b in wires if b.getTechLayer().getName() in POWER_LAYERS
                  and b.getWireShapeType() != "RING" and pad_band[edge](b)]
        for _, name, inst in items:
            if name != kind:
                continue
            pads[edge] += 1
            x0, y0, x1, y1 = box_um(inst.getBBox())
            center = (y0 + y1) / 2 if vertical else (x0 + x1) / 2
            if any(abs(strap - center) <= 80.0 for strap in straps):
                fed[edge] += 1
    check(pads["south"] == 0 and all(fed[e] == pads[e] and pads[e] > 0 for e in ("west", "north", "east")),
          f"{net_name} ring fed from every {kind} pad on the west, north and east edges "
          f"(pads {pads}, fed {fed})")

# ROUTING LAYERS
levels = {layer.getRoutingLevel(): layer.getName() for layer in block.getTech().getLayers()
          if layer.getRoutingLevel() > 0}
low, high = levels.get(block.getMinRoutingLayer()), levels.get(block.getMaxRoutingLayer())
clock_low, clock_high = levels.get(block.getMinLayerForClock()), levels.get(block.getMaxLayerForClock())
order = list(levels.values())
in_range = all(name in order and order.index(SIGNAL_LAYERS[0]) <= order.index(name) <= order.index(SIGNAL_LAYERS[1])
               for name in (low, high, clock_low, clock_high))
check(in_range, f"signal routing on {low}..{high}, clocks on {clock_low}..{clock_high}, within Metal1..Metal5")
high_wires = 0
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            if decoder.getLayer().getName() not in order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[1]) + 1]:
                high_wires += 1
        opcode = decoder.next()
check(high_wires == 0, f"no signal wire outside Metal1..Metal5 ({high_wires} found)")

print(f"{'FLOORPLAN CHECK FAILED' if failures else 'FLOORPLAN CHECK PASSED'}: {len(failures)} of the checks failed")
sys.exit(1 if failures else 0)
