# ==============================================================================
# eco_picture.py  Picture of the metal-only change on the routed layout
# ==============================================================================
# klayout -zz -rd lef_dir=DIR -rd def_file=FILE -rd nets_file=FILE -rd png=FILE -rd width=PIXELS -r flow/eco_picture.py

import glob
import re

import pya

# ---------------------------------------------------------------- inputs
# The rerouted nets, as the ECO stage's log names them
with open(nets_file) as log:
    listed = [line for line in log if re.match(r"^eco: \d+ nets rerouted: ", line)]
if len(listed) != 1:
    raise RuntimeError(f"eco_picture: {nets_file} names the rerouted nets {len(listed)} times")
changed = set(listed[0].split(": ", 2)[2].split())

sizes = {}
for path in glob.glob(f"{lef_dir}/*.lef"):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------- layout
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
layer_word = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\b")

units_per_um = 1000
die = None
macros = []
spares = []
wires = {}
section = None
net_name = None
net_text = ""


def finish_net(name, text):
    segments = []
    for part in re.split(r"(?=\bNEW\b)|(?=\+ ROUTED\b)", text):
        found = layer_word.search(part)
        if not found:
            continue
        points = []
        last = None
        for x, y in point.findall(part[found.end():]):
            if last is None and "*" in (x, y):
                continue
            x = last[0] if x == "*" else int(x) / units_per_um
            y = last[1] if y == "*" else int(y) / units_per_um
            points.append(pya.DPoint(x, y))
            last = (x, y)
        if len(points) >= 2:
            segments.append((found.group(1), points))
    wires[name] = segments


with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("DIEAREA"):
            numbers = [int(value) / units_per_um for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = int(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = placed.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / units_per_um, int(match.group(4)) / units_per_um
            cell_width, cell_height = sizes.get(master, (0.0, 0.0))
            if match.group(5) in ("W", "E", "FW", "FE"):
                cell_width, cell_height = cell_height, cell_width
            box = pya.DBox(x, y, x + cell_width, y + cell_height)
            if master.startswith("fake"):
                macros.append(box)
            elif name.startswith("spare_r"):
                spares.append((name, box))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net_name = line.split()[1].replace("\\", "")
                net_text = line
            else:
                net_text += line
            if net_name is not None and net_text.rstrip().endswith(";"):
                if net_name in changed:
                    finish_net(net_name, net_text)
                net_name = None

missing = sorted(changed - set(wires))
if die is None or missing:
    raise RuntimeError(f"eco_picture: no die area, or no routed wires for {' '.join(missing)}")
unrouted = sorted(name for name, segments in wires.items() if not segments)
if unrouted:
    raise RuntimeError(f"eco_picture: nets without routed segments: {' '.join(unrouted)}")

# ---------------------------------------------------------------- shapes
# The die, the macros and the spare cells, with the changed nets' wires by
# metal layer
metal_colours = {"M1": 0x7f7f7f, "M2": 0x1f78b4, "M3": 0x33a02c, "M4": 0xe31a1c,
                 "M5": 0xff7f00, "M6": 0x6a3d9a, "M7": 0xb15928}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jerash_spf_eco")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
metal_layers = {metal: layout.layer(10 + index, 0) for index, metal in enumerate(metal_colours)}

top.shapes(outline_layer).insert(die)
for box in macros:
    top.shapes(macro_layer).insert(box)
for name, box in spares:
    top.shapes(spare_layer).insert(box)
for name, segments in wires.items():
    for metal, points in segments:
        top.shapes(metal_layers[metal]).insert(pya.DPath(points, 0.3))

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, colour, dither, frame, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, 0x404040, 5, 0x000000)
add_layer(spare_layer, 0x00a0a0, 0, 0x00a0a0)
for metal, colour in metal_colours.items():
    add_layer(metal_layers[metal], colour, 0, colour, 2)
add_layer(outline_layer, 0xffffff, 1, 0x000000)

# The legend is geometry, since -zz starts no font database
pixels_wide = int(width)
pixels_high = int(round(pixels_wide * die.height() / die.width()))
pixel = (die.width() + 2.0) / pixels_wide
font = pya.TextGenerator.default_generator()
text_scale = 14 * pixel / font.dheight()
swatches = [(macro_layer, "macros"), (spare_layer, "spare cells")]
swatches += [(metal_layers[metal], f"{metal} wires") for metal in metal_colours
             if any(segment_metal == metal for segments in wires.values() for segment_metal, _ in segments)]
swatches.append((outline_layer, f"{len(wires)} rerouted nets"))
left = die.right + 1 + 20 * pixel
y = die.top - 10 * pixel
for layer, label in swatches:
    if layer != outline_layer:
        top.shapes(layer).insert(pya.DBox(left, y - 14 * pixel, left + 22 * pixel, y))
    text = font.text(label, layout.dbu, text_scale)
    top.shapes(text_layer).insert(text.moved(pya.Vector(int((left + 30 * pixel) / layout.dbu), int((y - 14 * pixel) / layout.dbu))))
    y -= 22 * pixel
legend_right = top.dbbox().right + 12 * pixel
add_layer(text_layer, 0x000000, 0, 0x000000)

image_wide = int(round((legend_right - die.left + 1) / pixel))
centre = die.center().y
view.resize(image_wide, pixels_high)
view.zoom_box(pya.DBox(die.left - 1, centre - pixels_high * pixel / 2, die.left - 1 + image_wide * pixel, centre + pixels_high * pixel / 2))
view.save_image(png, image_wide, pixels_high)
print(f"eco_picture: {len(wires)} nets, {sum(len(segments) for segments in wires.values())} wire segments, "
      f"{len(spares)} spare cells, written to {png}")
