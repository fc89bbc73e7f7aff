# ==============================================================================
# clock_picture.py  Clock-tree picture of the routed layout
# ==============================================================================
# klayout -zz -rd lef_dir=DIR -rd def_file=FILE -rd png=FILE -rd width=PIXELS -r flow/clock_picture.py

import collections
import glob
import re

import pya

clock_ports = ("core_clk", "ctl_clk")
clock_prefixes = ("clkbuf", "clkload", "macro_clock_buffer_", "macro_clock_gate_", "macro_clock_tap_", "core_clk_",
                  "ctl_clk_")

# ---------------------------------------------------------------- library views
# Sizes, output pins and pin boxes of every master, in um
sizes = {}
outputs = collections.defaultdict(set)
pin_boxes = {}
for path in glob.glob(f"{lef_dir}/*.lef"):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[0] == "RECT" and pin:
                x1, y1, x2, y2 = (float(value) for value in words[-5:-1])
                box = pya.DBox(x1, y1, x2, y2)
                pin_boxes[(master, pin)] = pin_boxes[(master, pin)] + box if (master, pin) in pin_boxes else box
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None

# ---------------------------------------------------------------- layout
# Placements, port locations and the connections of every clock net
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
port_placed = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# DEF orientation to the KLayout transformation of the same name
orientations = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}

units_per_um = 1000
die = None
instances = {}
clock_cells = set()
ports = {}
nets = []
section = None
port_name = None
net_text = None


def finish_net(text):
    head = text.split(" + ", 1)[0].split(";", 1)[0]
    pins = [(name.replace("\\", ""), pin) for name, pin in connection.findall(head)]
    for name, pin in pins:
        if (name == "PIN" and pin in clock_ports) or (name in clock_cells and pin in outputs[instances[name][0]]):
            nets.append(((name, pin), pins))
            return


with open(def_file) as def_text:
    for line in def_text:
        if section == "NETS":
            if net_text is not None:
                net_text += line
            elif line.lstrip().startswith("- "):
                words = line.split(None, 2)
                net_text = words[2] if len(words) > 2 else ""
            if net_text is not None and (" + " in net_text or ";" in net_text):
                finish_net(net_text)
                net_text = None
            if line.startswith("END NETS"):
                break
        elif line.startswith("DIEAREA"):
            numbers = [int(value) / units_per_um for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = int(line.split()[3])
        elif line.startswith(("COMPONENTS", "PINS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = placed.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            if master not in sizes:
                raise RuntimeError(f"clock_picture: no LEF view of {master} ({name})")
            x, y = int(match.group(3)) / units_per_um, int(match.group(4)) / units_per_um
            instances[name] = (master, x, y, match.group(5))
            if name.startswith(clock_prefixes) or master.startswith("ICG") or re.search(r"(u_cell_delay_|port_delay_)", name):
                clock_cells.add(name)
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                port_name = line.split()[1]
            match = port_placed.search(line)
            if match and port_name:
                ports[port_name] = pya.DPoint(int(match.group(1)) / units_per_um, int(match.group(2)) / units_per_um)

if die is None or not nets:
    raise RuntimeError(f"clock_picture: no die area or no clock nets in {def_file}")
missing = [port for port in clock_ports if port not in ports]
if missing:
    raise RuntimeError(f"clock_picture: no location for port {' '.join(missing)}")


def cell_box(name):
    master, x, y, orientation = instances[name]
    turn = pya.DCplxTrans(1.0, 90.0 * (orientations[orientation] % 4), orientations[orientation] >= 4, 0, 0)
    shape = turn * pya.DBox(0, 0, *sizes[master])
    return pya.DCplxTrans(x - shape.left, y - shape.bottom) * turn


def pin_point(name, pin):
    if name == "PIN":
        return ports[pin]
    master = instances[name][0]
    local = pin_boxes.get((master, pin), pya.DBox(0, 0, *sizes[master])).center()
    return cell_box(name) * local


# ---------------------------------------------------------------- levels
# Each clock net takes its level from the port, counting the cells passed
nets_of = collections.defaultdict(list)
for index, ((name, pin), pins) in enumerate(nets):
    nets_of[pin if name == "PIN" else name].append(index)

level = {}
clock_of = {}
queue = collections.deque()
for port in clock_ports:
    for index in nets_of[port]:
        level[index] = 0
        clock_of[index] = port
        queue.append(index)
while queue:
    index = queue.popleft()
    for name, pin in nets[index][1]:
        for child in nets_of.get(name, []) if name in clock_cells else []:
            if child not in level:
                level[child] = level[index] + 1
                clock_of[child] = clock_of[index]
                queue.append(child)

unreached = [index for index in range(len(nets)) if index not in level]
deepest = max(level.values())
cell_level = {}
for index, ((name, pin), pins) in enumerate(nets):
    if name != "PIN":
        cell_level[name] = level.get(index, -1)
for name in clock_cells:
    cell_level.setdefault(name, -1)

print(f"clock_picture: {len(nets)} clock nets, {len(clock_cells)} clock cells, {deepest + 1} levels, "
      f"{len(unreached)} nets not reached from a port")
for port in clock_ports:
    port_nets = [index for index in level if clock_of[index] == port]
    sinks = sum(len(nets[index][1]) - 1 for index in port_nets)
    print(f"clock_picture: {port}: {len(port_nets)} nets, {sinks} sinks, depth {max(level[index] for index in port_nets) + 1}")

# ---------------------------------------------------------------- shapes
# Lines run from each driver pin to each sink pin of the same net. Lines into
# registers and macros are drawn pale and thin below the branches of the tree.
palette = [0x000000, 0x6a3d9a, 0x1f3fbf, 0x1f78b4, 0x17a2b8, 0x33a02c,
           0x8fb21f, 0xe6a100, 0xff7f00, 0xe31a1c, 0x9e0142]
colours = [palette[step % len(palette)] for step in range(deepest + 1)]


def pale(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.45 + 255 * 0.55) << shift for shift in (0, 8, 16))


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jerash_spf_clock")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
branch_layers = [layout.layer(100 + step, 0) for step in range(deepest + 1)]
leaf_layers = [layout.layer(200 + step, 0) for step in range(deepest + 1)]
cell_layers = [layout.layer(300 + step, 0) for step in range(deepest + 1)]
stray_line_layer = layout.layer(99, 0)
stray_cell_layer = layout.layer(299, 0)

top.shapes(outline_layer).insert(die)
for name, (master, x, y, orientation) in instances.items():
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(cell_box(name) * pya.DBox(0, 0, *sizes[master]))

pixels_wide = int(width)
pixels_high = int(round(pixels_wide * die.height() / die.width()))
pixel = (die.width() + 2.0) / pixels_wide

# Cells are drawn at least 3 pixels on a side, so that a one-track buffer still shows
for name in clock_cells:
    master = instances[name][0]
    box = cell_box(name) * pya.DBox(0, 0, *sizes[master])
    box = box.enlarged(max(0.0, 1.5 * pixel - box.width() / 2), max(0.0, 1.5 * pixel - box.height() / 2))
    step = cell_level[name]
    top.shapes(cell_layers[step] if step >= 0 else stray_cell_layer).insert(box)

for index, (driver, pins) in enumerate(nets):
    start = pin_point(*driver)
    for name, pin in pins:
        if (name, pin) == driver:
            continue
        if index not in level:
            layer_index = stray_line_layer
        elif name in clock_cells:
            layer_index = branch_layers[level[index]]
        else:
            layer_index = leaf_layers[level[index]]
        top.shapes(layer_index).insert(pya.DEdge(start, pin_point(name, pin)))

# ---------------------------------------------------------------- legend
# Text is drawn as geometry, because -zz starts no font database and Qt text
# would crash. Sizes are set in pixels so that it reads the same at any width.
font = pya.TextGenerator.default_generator()
text_scale = 14 * pixel / font.dheight()


def add_text(x, y, words):
    text = font.text(words, layout.dbu, text_scale)
    top.shapes(text_layer).insert(text.moved(pya.Vector(int(x / layout.dbu), int(y / layout.dbu))))


# Port names go below the die, each under a short mark at its pin
for port in clock_ports:
    point = ports[port]
    top.shapes(text_layer).insert(pya.DBox(point.x - 0.5 * pixel, die.bottom - 8 * pixel, point.x + 0.5 * pixel, die.bottom))
    text_width = font.text(port, layout.dbu, text_scale).bbox().width() * layout.dbu
    add_text(point.x - text_width / 2, die.bottom - 26 * pixel, port)

nets_at = collections.Counter(level.values())
sinks_at = collections.Counter()
for index in level:
    sinks_at[level[index]] += len(nets[index][1]) - 1
gates = sum(1 for name in clock_cells if instances[name][0].startswith("ICG") or name.startswith("macro_clock_gate_"))
entries = [(None, "level nets sinks")]
for step in range(deepest + 1):
    entries.append((step, f"{step:>5} {nets_at[step]:>4} {sinks_at[step]:>5}"))
if unreached or -1 in cell_level.values():
    entries.append((-1, f"no port {len(unreached):>4}"))
entries += [(None, ""), ("branch", "into clock cells"), ("leaf", "into flops, macros"), ("macro", "macros"), (None, ""),
            (None, f"{len(clock_cells) - gates} buffers"), (None, f"{gates} clock gates")]

left = die.right + 1 + 20 * pixel
y = die.top - 10 * pixel
for key, label in entries:
    middle = y - 7 * pixel
    if key == "macro":
        top.shapes(macro_layer).insert(pya.DBox(left, middle - 7 * pixel, left + 24 * pixel, middle + 7 * pixel))
    elif key in ("branch", "leaf"):
        colour_step = max(0, deepest - 2)
        swatch = pya.DBox(left, middle - 2 * pixel, left + 24 * pixel, middle + 2 * pixel)
        top.shapes((branch_layers if key == "branch" else leaf_layers)[colour_step]).insert(swatch)
    elif key is not None:
        swatch = pya.DBox(left, middle - 2 * pixel, left + 12 * pixel, middle + 2 * pixel)
        top.shapes(cell_layers[key] if key >= 0 else stray_cell_layer).insert(swatch)
        if key >= 0:
            top.shapes(leaf_layers[key]).insert(swatch.moved(12 * pixel, 0))
    add_text(left + 32 * pixel, y - 14 * pixel, label)
    y -= 22 * pixel
legend_right = top.dbbox().right + 12 * pixel

# ---------------------------------------------------------------- drawing
# Later layers are drawn over earlier ones, so the roots of the tree go last
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, colour, dither, frame, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


add_layer(outline_layer, 0xffffff, 1, 0x000000)
add_layer(macro_layer, 0xa0a0a0, 5, 0x000000)
for step in reversed(range(deepest + 1)):
    add_layer(leaf_layers[step], pale(colours[step]), 0, pale(colours[step]))
add_layer(stray_line_layer, 0x808080, 0, 0x808080)
for step in reversed(range(deepest + 1)):
    add_layer(branch_layers[step], colours[step], 0, colours[step], 2)
add_layer(stray_cell_layer, 0x808080, 0, 0x808080)
for step in reversed(range(deepest + 1)):
    add_layer(cell_layers[step], colours[step], 0, colours[step])
add_layer(text_layer, 0x000000, 0, 0x000000)

bottom = die.bottom - 1 - 32 * pixel
image_wide = int(round((legend_right - die.left + 1) / pixel))
image_high = int(round((die.top + 1 - bottom) / pixel))
view.resize(image_wide, image_high)
view.zoom_box(pya.DBox(die.left - 1, bottom, die.left - 1 + image_wide * pixel, bottom + image_high * pixel))
view.save_image(png, image_wide, image_high)
print(f"clock_picture: {png} {image_wide} x {image_high}")
