import os

import pya

# Run as klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
lefs = ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70"] + macros

# LAYOUT FROM THE DEF
# The macros are taken from their LEF abstracts alone.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lefs]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"
options.lefdef_config = config
view = pya.LayoutView()
def_file = globals()["def"]
view.load_layout(def_file, options, True)

# INSTANCE OUTLINES
# Each instance gets a box on a layer of its kind.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
kinds = {"cells": layout.layer(1000, 0), "macros": layout.layer(1001, 0), "pads": layout.layer(1002, 0)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        kind = "macros"
    elif name.startswith("sg13g2_IO") or name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        kind = "pads"
    else:
        kind = "cells"
    top.shapes(kinds[kind]).insert(instance.bbox())

# LAYERS
# The metals are shown at the top level only, so that the grid is seen and not the pads' insides.
shown = [((1001, 0), 0x7090d0, 1), ((1000, 0), 0x404040, 1), ((1002, 0), 0xb0b0b0, 1),
         ((67, 0), 0xd0a000, 0), ((126, 0), 0xc04040, 0), ((134, 0), 0x40a040, 0)]
view.clear_layers()
for (number, datatype), color, filled in shown:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    if not filled:
        props.upper_hier_level = 1
        props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("inst-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
print(f"PICTURE {png} from {def_file}")
