# ============================================================================
# layout_picture.py
# Renders a DEF with its LEFs to a PNG
# ============================================================================
# Run: klayout -zz -r scripts/layout_picture.py -rd design=FILE -rd lefs="A B" -rd png=FILE

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths count from the DEF's folder, so they are made absolute
import os
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Supply straps hide the placement, so they are left out
config.produce_special_routing = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
