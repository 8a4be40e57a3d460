import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# LAYOUT FROM DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYER COLOURS
# Cell outlines show placement density and M4 the SRAM pin edges. The
# supply straps are left out, since they would cover everything else.
colours = {"OUTLINE": 0x4060c0, "M4": 0xc08040}
layout = view.cellview(0).layout()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    base = name.split(".")[0]
    if base not in colours:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = 0
    properties.fill_color = colours[base]
    properties.frame_color = colours[base]
    properties.dither_pattern = 1 if base == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 900, 560)
