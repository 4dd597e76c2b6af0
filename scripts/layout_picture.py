# Layout picture of a placed or routed database, from its DEF and the LEF views
# Usage: klayout -zz -r scripts/layout_picture.py -rd design=FILE -rd out=PNG
import os

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "sky130hd")
lefs = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef",
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()

# cell and macro outlines only; at this size the grid straps would hide everything else
for layer in view.each_layer():
    layer.visible = "OUTLINE" in layer.source
view.save_image(out, 1200, 800)
