import json
import sys

import pya

# Run as klayout -zz -r scripts/pinout.py -rd pads=PADS.json -rd png=PINOUT.png


def fail(message):
    print(f"pinout: {message}")
    sys.exit(1)


try:
    with open(globals()["pads"]) as handle:
        table = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {globals().get('pads')}: {error}")
png = globals()["png"]
width, height = table["die"]
if len(table["pads"]) != 56:
    fail(f"{len(table['pads'])} pads in the table, not 56")

# LAYOUT
# Units are um. Each pad cell is drawn as its 180 um long outline beside its bond pad.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pinout")
outline = layout.layer(1, 0)
kinds = {"input": layout.layer(2, 0), "output": layout.layer(3, 0),
         "supply": layout.layer(4, 0), "ground": layout.layer(5, 0)}
labels = layout.layer(6, 0)
top.shapes(outline).insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(width, 0), pya.DPoint(width, height),
                                      pya.DPoint(0, height), pya.DPoint(0, 0)], 6))

generator = pya.TextGenerator.default_generator()


def letters(words, size):
    return generator.text(words, layout.dbu, size / generator.dheight())


inward = {"south": (0, 1), "north": (0, -1), "west": (1, 0), "east": (-1, 0)}
for pad in table["pads"]:
    x, y = pad["x"], pad["y"]
    dx, dy = inward[pad["edge"]]
    layer = kinds[pad["direction"]]
    top.shapes(layer).insert(pya.DBox(x - 35, y - 35, x + 35, y + 35))
    centre = pya.DPoint(x + dx * 125, y + dy * 125)
    half = (35, 90) if dx == 0 else (90, 35)
    top.shapes(layer).insert(pya.DBox(centre.x - half[0], centre.y - half[1], centre.x + half[0], centre.y + half[1]))

    # Names stand outside the die beside their bond pads, reading upwards on the south and north
    # edges. They are polygons of the built-in font, which scale with the picture as text does not.
    outward = {"south": (x, -20), "north": (x, height + 20), "west": (-20, y), "east": (width + 20, y)}
    name = letters(pad["name"], 40)
    box = name.bbox()
    if pad["edge"] in ("south", "west"):
        name.move(-box.right, -box.center().y)
    else:
        name.move(-box.left, -box.center().y)
    turn = 90 if pad["edge"] in ("south", "north") else 0
    start = outward[pad["edge"]]
    top.shapes(labels).insert(name.transformed(pya.ICplxTrans(1, turn, False, int(start[0] * 1000), int(start[1] * 1000))))

for line, (words, size) in enumerate([(f"Icefisher-ELR, {width:g} x {height:g} um, 56 pads", 50),
                                      ("blue input, red output, orange supply, grey ground", 34)]):
    text = letters(words, size)
    text.move(-text.bbox().center().x + int(width * 500), -text.bbox().center().y + int((height / 2 - 120 * line) * 1000))
    top.shapes(labels).insert(text)

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
colours = [(outline, 0x000000, False), (kinds["input"], 0x1f5fbf, True), (kinds["output"], 0xc0392b, True),
           (kinds["supply"], 0xe69500, True), (kinds["ground"], 0x7f7f7f, True), (labels, 0x000000, True)]
for layer, colour, filled in colours:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = layout.get_info(layer).datatype
    properties.source_cellview = index
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 420
view.zoom_box(pya.DBox(-margin, -margin, width + margin, height + margin))
view.save_image(png, 1100, int(1100 * (height + 2 * margin) / (width + 2 * margin)))
print(f"pinout: {png} with {len(table['pads'])} pads")
