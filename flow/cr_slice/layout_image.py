import sys

import pya

# ARGUMENTS
# layout_image.py DEF PNG PIXELS LEF...
def_file, png_file, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

# READ
# Supply nets are left out so that cells, macros and pins stay visible.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_special_routing = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# LAYERS
# Cell outlines in grey, macro blockages in blue, pins in red.
shown = {"OUTLINE": ("#8c8c8c", 1), "M4.OBS": ("#3060c0", 0), "M4.PIN": ("#d02010", 0), "M5.PIN": ("#d02010", 0)}
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    style = shown.get(info.name if info else "")
    node.visible = style is not None
    if style:
        node.fill_color = int(style[0][1:], 16)
        node.frame_color = int(style[0][1:], 16)
        node.dither_pattern = style[1]
    layers.next()

view.zoom_fit()
view.save_image(png_file, pixels, pixels)
