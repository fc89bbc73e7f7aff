# ==============================================================================
# picture.py  Layout picture of the placed units and macros
# ==============================================================================
# klayout -zz -rd lef_dir=DIR -rd def_file=FILE -rd png=FILE -rd width=PIXELS -r flow/picture.py

import glob
import re

import pya

# ---------------------------------------------------------------- sizes
# Cell and macro sizes from the platform's LEF views, in um
sizes = {}
for path in glob.glob(f"{lef_dir}/*.lef"):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- placement
# Each placed instance as a box, grouped by the unit its name starts with
groups = [
    ("u_front.u_ingress",       0x2f6fd0, "ingress"),
    ("u_front.u_filter",        0x3fa7e0, "filter"),
    ("u_front.u_vector_buffer", 0x30a060, "vector buffer"),
    ("u_front.u_expander",      0x7bc043, "expander"),
    ("u_front.u_cand_queue",    0x1f8a4c, "candidate queue"),
    ("u_front.u_confirm",       0xe0a020, "confirm"),
    ("u_back.u_history",        0xa05ad0, "history"),
    ("u_back.u_dispatch",       0xd05a8a, "dispatch"),
    ("u_back.g_context",        0xd03030, "contexts"),
    ("u_back.u_maps",           0xf08060, "maps"),
    ("u_back.u_match_out",      0x8a3a1a, "match out"),
    ("u_ctl_regs",              0x606060, "control registers"),
    ("u_bist",                  0x909090, "BIST"),
    ("",                        0xc8c8c8, "other (clock tree,\nrepair, scan, I/O,\nstatistics, glue)"),
]
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jerash_spf")
macro_layer = layout.layer(1, 0)
outline_layer = layout.layer(2, 0)
group_layers = [layout.layer(10 + index, 0) for index in range(len(groups))]

units_per_um = 1000
in_components = False
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(outline_layer).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            scale = 1000 / units_per_um
            box = pya.Box(int(x * scale), int(y * scale), int(x * scale + cell_width * 1000), int(y * scale + cell_height * 1000))
            if master.startswith("fake"):
                top.shapes(macro_layer).insert(box)
                continue
            plain = name.replace("\\", "")
            for index, (prefix, colour, label) in enumerate(groups):
                if plain.startswith(prefix):
                    top.shapes(group_layers[index]).insert(box)
                    break

# ---------------------------------------------------------------- drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, colour, dither, frame):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


for index, (prefix, colour, label) in enumerate(groups):
    add_layer(group_layers[index], colour, 0, colour)
add_layer(macro_layer, 0x404040, 5, 0x000000)
add_layer(outline_layer, 0xffffff, 1, 0x000000)

# ---------------------------------------------------------------- legend
# The legend is drawn as geometry, because -zz starts no font database and
# Qt text would crash. Its sizes are set in pixels so that it reads the same
# at any picture width.
die = top.dbbox()
pixels_wide = int(width)
pixels_high = int(round(pixels_wide * die.height() / die.width()))
pixel = (die.width() + 2.0) / pixels_wide

font = pya.TextGenerator.default_generator()
text_scale = 14 * pixel / font.dheight()
text_layer = layout.layer(3, 0)
swatch_layers = [(group_layers[index], label) for index, (prefix, colour, label) in enumerate(groups) if prefix]
swatch_layers.append((macro_layer, "macros"))
swatch_layers.append((group_layers[-1], groups[-1][2]))

left = die.right + 1 + 20 * pixel
y = die.top - 10 * pixel
for layer_index, label in swatch_layers:
    top.shapes(layer_index).insert(pya.DBox(left, y - 14 * pixel, left + 22 * pixel, y))
    for line in label.split("\n"):
        text = font.text(line, layout.dbu, text_scale)
        top.shapes(text_layer).insert(text.moved(pya.Vector(int((left + 30 * pixel) / layout.dbu), int((y - 14 * pixel) / layout.dbu))))
        y -= 22 * pixel
legend_right = top.dbbox().right + 12 * pixel
add_layer(text_layer, 0x000000, 0, 0x000000)

# ---------------------------------------------------------------- image
# The die keeps its scale and place, and the image grows to the right
image_wide = int(round((legend_right - die.left + 1) / pixel))
centre = die.center().y
view.resize(image_wide, pixels_high)
view.zoom_box(pya.DBox(die.left - 1, centre - pixels_high * pixel / 2, die.left - 1 + image_wide * pixel, centre + pixels_high * pixel / 2))
view.save_image(png, image_wide, pixels_high)
print(f"picture: {png} {image_wide} x {pixels_high}")
