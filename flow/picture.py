# ==============================================================================
# picture.py  Layout picture for the documents
# ==============================================================================
# klayout -zz -rd tech=LYT -rd def_file=FILE -rd png=FILE -rd width=PIXELS -r flow/picture.py
# The DEF is read with the LEF views, so that the macros, which have no GDS,
# show their outlines and pins.

import pya

technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# signal layers M2 to M7 in colours of their own, and the die outline; the M8
# and M9 mesh would cover all
colours = [("M2", 20, 0x3060c0), ("M3", 30, 0xc03030), ("M4", 40, 0x30a030),
           ("M5", 50, 0xd08020), ("M6", 60, 0x20a0b0), ("M7", 70, 0xa030a0)]
view.clear_layers()
for name, number, colour in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

die = layout.top_cell().dbbox()
pixels_wide = int(width)
pixels_high = int(round(pixels_wide * die.height() / die.width()))
view.resize(pixels_wide, pixels_high)
view.zoom_box(die)
view.save_image(png, pixels_wide, pixels_high)
print(f"picture: {png} {pixels_wide} x {pixels_high}")
