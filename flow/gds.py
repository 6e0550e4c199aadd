import os
import re
import subprocess
import sys
import time

import pya

# Run as klayout -zz -r flow/gds.py -rd def=DEF -rd gds=GDS -rd sealring=SCRATCH_GDS
# [-rd klayout=KLAYOUT] [-rd routed=1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
def_file = globals()["def"]
routed = globals().get("routed", "0") == "1"
start = time.time()


def fail(message):
    print(f"[ERROR FLW-0070] {message}")
    sys.exit(1)


def note(message):
    print(f"[INFO FLW-0071] {time.time() - start:6.1f} s  {message}")


# LAYOUT FROM THE DEF
# LEF paths are absolute here, because a technology file's LEF paths count from the DEF's folder
# and the vias of a DEF read from elsewhere are then dropped with no more than a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
lefs = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + macros
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lefs]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
note(f"read {def_file}: top cell {design.name}")

# CELL LAYOUTS
# LEF abstracts are emptied and the kit's GDS is read over them by cell name. The two SRAMs share
# 69 subcells, so a cell that exists already is skipped, unless it is an emptied abstract.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
libraries = {
    "stdcell": ["sg13g2_stdcell.gds"],
    "pad": ["sg13g2_io.gds", "bondpad_70x70.gds"],
    "macro": [name + ".gds" for name in macros],
}
library_of = {}
for library, files in libraries.items():
    for name in files:
        path = os.path.join(platform, "gds", name)
        cells = pya.Layout()
        cells.read(path)
        for cell in cells.each_cell():
            library_of.setdefault(cell.name, library)
        layout.read(path, merge)

# The pad library's gallery cell and unused cells stay behind in this copy.
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design.name)
top.copy_tree(design)
layout = None

masters = {}
for instance in top.each_inst():
    masters[instance.cell.name] = masters.get(instance.cell.name, 0) + instance.size()
empty = sorted(name for name in masters if output.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} masters have no layout: {' '.join(empty[:20])}")
placed = {name: count for name, count in masters.items() if not name.startswith("VIA_")}
unknown = sorted(name for name in placed if name not in library_of)
if unknown:
    fail(f"masters not in the kit's GDS: {' '.join(unknown[:20])}")
note(f"{sum(placed.values())} instances of {len(placed)} masters, none empty")

# SIGNAL VIAS
# Every via that the DEF's regular wiring names must be an instance in the GDS.
with open(def_file) as handle:
    text = handle.read()
nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
wiring = nets.group(1) if nets else ""
keywords = {"NEW", "RECT", "VIRTUAL", "MASK", "+", ";", "("}
references = {}
for match in re.finditer(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()]+)", wiring):
    name = match.group(1)
    if name not in keywords:
        references[name] = references.get(name, 0) + 1
text = None
missing = []
for name, count in sorted(references.items()):
    cell = output.cell("VIA_" + name)
    if cell is None or cell.is_empty() or masters.get(cell.name, 0) < count:
        missing.append(f"{name} ({count} in the DEF, {masters.get('VIA_' + name, 0)} in the GDS)")
if missing:
    fail(f"signal vias lost in streaming: {', '.join(missing[:10])}")
signal_vias = sum(references.values())
if routed and signal_vias == 0:
    fail("the DEF has no signal vias, but a routed design was expected")
note(f"{signal_vias} signal vias of {len(references)} kinds, all present")

# DIE
outline = output.layer(189, 4)
die = pya.Region(top.shapes(outline)).bbox()
if die.empty():
    fail("the DEF gives no die area")
die_width = die.width() * output.dbu
die_height = die.height() * output.dbu

# SEAL RING
# The kit's PCell makes the ring in its own KLayout session. Its width parameter runs along y,
# so the die's height is passed as the width, and the result is held to the die.
ring_file = globals()["sealring"]
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
script = os.path.join(kit_klayout, "tech", "scripts", "sealring.py")
command = [globals().get("klayout", "klayout"), "-n", "sg13g2", "-zz", "-r", script,
           "-rd", f"width={die_height}", "-rd", f"height={die_width}", "-rd", f"output={ring_file}"]
if os.path.exists(ring_file):
    os.remove(ring_file)
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(ring_file):
    fail(f"sealring.py failed ({result.returncode}): {result.stdout[-2000:]} {result.stderr[-2000:]}")
ring = pya.Layout()
ring.read(ring_file)
ring_top = ring.top_cell()
ring_top.flatten(True)
ring_box = ring_top.bbox()
if ring_box.width() != die.width() or ring_box.height() != die.height():
    fail(f"seal ring {ring_box} does not match the die {die}")
shift = pya.Trans(die.left - ring_box.left, die.bottom - ring_box.bottom)
for index in ring.layer_indexes():
    info = ring.get_info(index)
    target = top.shapes(output.layer(info.layer, info.datatype))
    for shape in ring_top.shapes(index).each():
        target.insert(shape, shift)
ring = None
seal = pya.Region(top.shapes(output.layer(39, 0)))
if seal.is_empty():
    fail("the seal ring has no EdgeSeal shapes")
note(f"seal ring {die_width:.1f} x {die_height:.1f} um")

# FILL
# Sizes and spacings follow the SG13G2 Layout Rules: fillers 1 to 5 um wide (AFil.a, GFil.a,
# MFil.a1, MFil.a2), TopMetal fillers 5 to 10 um (TM1Fil.a, TM1Fil.a1), GatPoly filler over Activ
# filler by at least 0.18 um (GFil.j), and spacings above those of AFil.c, AFil.d and GFil.d
# (1.1 um), MFil.b and MFil.c (0.42 um), MFil.d (1 um), TM1Fil.b and TM1Fil.c (3 um) and TM1Fil.d
# (4.9 um). Every shape is Manhattan and on the 5 nm grid.
dbu = output.dbu


def units(microns):
    return int(round(microns / dbu))


def box(left, bottom, right, top):
    return pya.Box(units(left), units(bottom), units(right), units(top))


# Filler stays 5 um inside the seal ring, the distance of Seal.b.
inside = seal.merged().holes().sized(-units(5.0))
if inside.is_empty():
    fail("the seal ring encloses no area")

cells_of = {library: [] for library in libraries}
boxes_of = {library: pya.Region() for library in libraries}
for instance in top.each_inst():
    library = library_of.get(instance.cell.name)
    if library:
        boxes_of[library].insert(instance.bbox())
for cell in output.each_cell():
    if cell.name in library_of:
        cells_of[library_of[cell.name]].append(cell.cell_index())
instance_boxes = pya.Region()
for instance in top.each_inst():
    instance_boxes.insert(instance.bbox())


# Keep-outs: device filler avoids every instance, metal filler the drawn metal. Pads are kept clear
# on every layer, macros below Metal5 and standard cells on Metal1, where a filler would not fit
# between their shapes anyway.
def keep_out(layer, spacing, trans_spacing):
    if layer == 1:
        return instance_boxes.sized(units(spacing))
    blocked = ["pad"] + (["macro"] if layer < 67 else []) + (["stdcell"] if layer == 8 else [])
    drawn = [output.layer(layer, datatype) for datatype in (0, 2, 23, 24)] + [output.layer(160, 0)]
    shapes = pya.RecursiveShapeIterator(output, top, drawn)
    shapes.unselect_cells(sum((cells_of[library] for library in blocked), []))
    region = pya.Region(shapes)
    for library in blocked:
        region += boxes_of[library]
    trans = pya.Region(pya.RecursiveShapeIterator(output, top, output.layer(26, 0)))
    return region.sized(units(spacing)) + trans.sized(units(trans_spacing))


die_area = die_width * die_height

# DEVICE AND TOPMETAL FILL
# Each pattern is (name, shapes, step x, step y). Activ and GatPoly filler are drawn together,
# with the bar crossing the square. The patterns are sized for AFil.g to AFil.g3, GFil.g and the
# TopMetal densities of TM1.c and TM1.d.
device = ("device", {(1, 22): [box(0.2, 0.0, 4.8, 4.6)], (5, 22): [box(0.0, 0.2, 5.0, 4.4)]}, 6.0, 5.8)
device_small = ("device_small", {(1, 22): [box(0.2, 0.0, 1.8, 1.6)], (5, 22): [box(0.0, 0.2, 2.0, 1.4)]}, 3.0, 2.8)
specs = [
    # layer, spacing to drawn shapes, spacing to TRANS, spacing between fillers, patterns
    (1, 1.2, 1.2, 1.0, [device, device_small]),
    (126, 3.5, 5.0, 3.1, [("topmetal126", {(126, 22): [box(0.0, 0.0, 10.0, 5.0)]}, 13.1, 8.1)]),
    (134, 3.5, 5.0, 3.1, [("topmetal134", {(134, 22): [box(0.0, 0.0, 5.0, 10.0)]}, 8.1, 13.1)]),
]

origin = pya.Point(die.left, die.bottom)
fill = output.create_cell("FILL")
for layer, spacing, trans_spacing, gap, patterns in specs:
    free = inside - keep_out(layer, spacing, trans_spacing)

    # The second pattern of a layer goes where the first one leaves gaps.
    for name, shapes, step_x, step_y in patterns:
        unit = output.create_cell("FILL_" + name)
        for (unit_layer, unit_datatype), boxes in shapes.items():
            for shape in boxes:
                unit.shapes(output.layer(unit_layer, unit_datatype)).insert(shape)
        remaining = pya.Region()
        fill.fill_region(free, unit.cell_index(), unit.bbox(), pya.Vector(units(step_x), 0),
                         pya.Vector(0, units(step_y)), origin, remaining, pya.Vector(units(gap), units(gap)),
                         None, pya.Box())
        free = remaining
    note(f"filled {layer}/22")

# Fill instances become plain shapes of the top cell.
for unit in fill.each_child_cell():
    unit = output.cell(unit)
    count = sum(instance.size() for instance in fill.each_inst() if instance.cell_index == unit.cell_index())
    for index in output.layer_indexes():
        area = count * pya.Region(unit.shapes(index)).area() * dbu * dbu
        if area > 0:
            info = output.get_info(index)
            note(f"{unit.name} {info.layer}/{info.datatype}: {count} shapes, {100 * area / die_area:.1f}% of the die")
fill.flatten(-1, True)
top.move_shapes(fill)
output.delete_cell(fill.cell_index())

# METAL FILL
# Metal1 to Metal5 filler is the free area cut into pieces on a fixed grid, less whatever is
# narrower than MFil.a1. A fixed pattern of squares would leave most of a routed area empty,
# because the gaps between wires seldom line up with its pitch. Piece size and cut width set the
# density of open areas (MFil.k) and of the whole chip (Mn.j, Mn.k). Metal2 gets the densest cut,
# because the pads and macros carry little Metal2, and Metal4 and Metal5 the sparsest, because
# their pad ring is nearly solid metal.
metal_pieces = {8: (4.0, 1.0), 10: (4.5, 0.6), 30: (4.0, 1.0), 50: (3.0, 1.5), 67: (3.0, 1.5)}  # size, cut
fill_spacing = 0.45
half_width = units(0.5)
grid = units(0.005)
for layer, (size, cut) in metal_pieces.items():
    free = inside - keep_out(layer, fill_spacing, 1.05)
    pitch = units(size + cut)
    lines = pya.Region()
    for x in range(die.left, die.right, pitch):
        lines.insert(pya.Box(x, die.bottom, x + units(cut), die.top))
    for y in range(die.bottom, die.top, pitch):
        lines.insert(pya.Box(die.left, y, die.right, y + units(cut)))
    pieces = (free - lines).sized(-half_width).sized(half_width)
    free = None

    # Two wires that leave a diagonal neck or a corner gap can give a piece below MFil.a1 or two
    # pieces below MFil.b. Each such spot is cut out with the fill spacing around it and the
    # pieces are opened again, until none is left.
    for attempt in range(8):
        faults = pieces.width_check(units(1.0)).polygons(1) + pieces.space_check(units(fill_spacing)).polygons(1)
        faults += pieces.non_rectilinear()
        if faults.is_empty():
            break
        cuts = faults.extents().sized(units(fill_spacing)).snapped(grid, grid)
        pieces = (pieces - cuts).sized(-half_width).sized(half_width)
    else:
        fail(f"metal fill on {layer}/22 still breaks MFil.a1 or MFil.b after {attempt + 1} passes")
    top.shapes(output.layer(layer, 22)).insert(pieces)
    area = pieces.area() * dbu * dbu
    note(f"filled {layer}/22: {pieces.count()} shapes, {100 * area / die_area:.1f}% of the die")

# OUTPUT
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
output.write(globals()["gds"], save)
note(f"wrote {globals()['gds']}")
