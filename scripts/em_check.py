import argparse
import csv
import glob
import os
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD: run again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-no_init", "-exit", __file__] + sys.argv[1:])

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
TILE = 20000                    # index tile, database units
SLOP = 2                        # database units of rounding in the current file's coordinates


def stop(message):
    print(f"em: {message}")
    print("EM FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
parser.add_argument("signoff", help="sign-off's output folder, with ir/NET.current.csv")
parser.add_argument("database", help="the layout that sign-off judged")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
args = parser.parse_args()


# LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and mA per cut on a cut layer.
def read_limits(path):
    limits = {}
    layer = None
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if tokens[0] == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
        elif layer and tokens[0] == "DCCURRENTDENSITY":
            if len(tokens) != 4 or tokens[1] != "AVERAGE" or tokens[3] != ";":
                stop(f"{path}:{number}: cannot read: {line.strip()}")
            limits[layer] = float(tokens[2])
        elif layer and tokens == ["END", layer]:
            layer = None
    if not limits:
        stop(f"{path} gives no DCCURRENTDENSITY")
    return limits


limits = read_limits(args.lef)

# DATABASE
if not os.path.isfile(args.database):
    stop(f"cannot read {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    stop(f"{args.database} holds no design")
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def cut_between(lower, upper):
    """The cut layer between two routing layers, by name."""
    first, second = tech.findLayer(lower), tech.findLayer(upper)
    if first is None or second is None:
        return None
    if first.getRoutingLevel() > second.getRoutingLevel():
        first = second
    above = first.getUpperLayer()
    return above.getName() if above is not None and above.getType() == "CUT" else None


class Index:
    def __init__(self):
        self.tiles = {}

    def add(self, layer, box, value):
        for tile_x in range(box[0] // TILE, box[2] // TILE + 1):
            for tile_y in range(box[1] // TILE, box[3] // TILE + 1):
                self.tiles.setdefault((layer, tile_x, tile_y), []).append((box, value))

    def overlapping(self, layer, x0, y0, x1, y1):
        found = {}
        for tile_x in range(x0 // TILE, x1 // TILE + 1):
            for tile_y in range(y0 // TILE, y1 // TILE + 1):
                for box, value in self.tiles.get((layer, tile_x, tile_y), ()):
                    if box[0] - SLOP <= x1 and x0 <= box[2] + SLOP and box[1] - SLOP <= y1 and y0 <= box[3] + SLOP:
                        found[box] = value
        return list(found.values())

    def at(self, layer, x, y):
        return [(box, value) for box, value in self.tiles.get((layer, x // TILE, y // TILE), ())
                if box[0] - SLOP <= x <= box[2] + SLOP and box[1] - SLOP <= y <= box[3] + SLOP]


def shapes_of(net):
    """Metal and vias of one supply net: its special wires and the supply pins of its instances."""
    metal, vias = Index(), Index()
    for swire in net.getSWires():
        for shape in swire.getWires():
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if not shape.isVia():
                metal.add(shape.getTechLayer().getName(), box, None)
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            origin_x, origin_y = shape.getViaXY()
            cuts = 0
            for part in via.getBoxes():
                layer = part.getTechLayer()
                if layer is None:
                    continue
                if layer.getType() == "CUT":
                    cuts += 1
                    cut_layer = layer.getName()
                else:
                    metal.add(layer.getName(), (part.xMin() + origin_x, part.yMin() + origin_y,
                                                part.xMax() + origin_x, part.yMax() + origin_y), None)
            if not cuts:
                stop(f"via {via.getName()} of {net.getName()} has no cuts")
            vias.add(cut_layer, box, cuts)
    pins = {}
    for iterm in net.getITerms():
        inst = iterm.getInst()
        key = (inst.getMaster().getName(), iterm.getMTerm().getName())
        if key not in pins:
            pins[key] = [(geometry.getTechLayer().getName(), geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                         for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()
                         if geometry.getTechLayer() is not None and geometry.getTechLayer().getType() == "ROUTING"]
        transform = inst.getTransform()
        for layer, x0, y0, x1, y1 in pins[key]:
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                transform.apply(corner)
            xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
            metal.add(layer, (xs[0], ys[0], xs[1], ys[1]), None)
    return metal, vias


# CURRENT FILES
files = sorted(glob.glob(os.path.join(args.signoff, "ir", "*.current.csv")))
if not files:
    stop(f"{args.signoff}/ir holds no NET.current.csv")

worst = {}                      # layer: (ratio, density, place)
problems = []
segments = 0
for path in files:
    net_name = os.path.basename(path)[:-len(".current.csv")]
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        stop(f"{path} names no supply net of {args.database}")
    metal, vias = shapes_of(net)
    with open(path, newline="", encoding="utf-8") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != HEADER:
            stop(f"{path} does not start with the header {','.join(HEADER)}")
        count = 0
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = [field.strip() for field in row]
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
                amperes = abs(float(current))
            except ValueError:
                stop(f"{path}:{number}: cannot read: {','.join(row)}")
            count += 1
            place = f"{net_name} {layer0} ({x0 / dbu:.3f}, {y0 / dbu:.3f})"

            if layer0 == layer1:
                # Width across the flow of the widest shape that holds the segment. A segment that
                # crosses from one rectangle of a pin or wire into another is as wide as the
                # narrower end.
                horizontal, vertical = y0 == y1, x0 == x1

                def across(box):
                    if horizontal and not vertical:
                        return box[3] - box[1]
                    if vertical and not horizontal:
                        return box[2] - box[0]
                    return min(box[2] - box[0], box[3] - box[1])

                start = metal.at(layer0, x0, y0)
                end = metal.at(layer1, x1, y1)
                whole = [across(box) for box, _ in start
                         if box[0] - SLOP <= x1 <= box[2] + SLOP and box[1] - SLOP <= y1 <= box[3] + SLOP]
                if whole:
                    width = max(whole)
                elif start and end:
                    width = min(max(across(box) for box, _ in start), max(across(box) for box, _ in end))
                else:
                    problems.append(f"no {layer0} shape of {net_name} holds the segment at {place}")
                    continue
                if layer0 not in limits:
                    problems.append(f"{layer0} has no current limit in {args.lef}")
                    continue
                density = amperes * 1e3 / (width / dbu)
                key = layer0
            else:
                cut = cut_between(layer0, layer1)
                # The grid's nodes need not sit on the via itself, so the via is the one that the
                # segment's bounding box touches.
                found = vias.overlapping(cut, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) if cut else []
                if not found:
                    problems.append(f"no {cut or layer0 + '-' + layer1} via of {net_name} at {place}")
                    continue
                if cut not in limits:
                    problems.append(f"{cut} has no current limit in {args.lef}")
                    continue
                density = amperes * 1e3 / min(found)
                key = cut
            ratio = density / limits[key]
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, place)
        if count == 0:
            stop(f"{path} holds no segments")
        segments += count

# RESULT
print(f"{segments} segments in {len(files)} current files of {args.signoff}, limits from {args.lef}")
print(f"{'layer':<10} {'worst':>10} {'limit':>7} {'use':>6}  place")
order = [layer.getName() for layer in tech.getLayers()]
for layer in sorted(worst, key=order.index):
    ratio, density, place = worst[layer]
    unit = "mA/um" if tech.findLayer(layer).getType() == "ROUTING" else "mA/cut"
    print(f"{layer:<10} {density:>10.4f} {limits[layer]:>7.2f} {100 * ratio:>5.1f}%  {place}  ({unit})")
    if ratio > 1:
        problems.append(f"{layer} carries {density:.4f} {unit} at {place}, over its limit of {limits[layer]}")
for message in problems[:20]:
    print(f"em: {message}")
if len(problems) > 20:
    print(f"em: {len(problems) - 20} more")
if problems:
    print("EM FAIL")
    sys.exit(1)
layer, (ratio, density, place) = max(worst.items(), key=lambda item: item[1][0])
print(f"highest use {100 * ratio:.1f}% of the LEF limit, {layer} at {place}")
print("EM PASS")
