# Clock tree picture by level

import glob
import os
import re
import sys
import time
from collections import deque

import pya

# Read layout_def and png, given by klayout -rd, and lefs when the SRAM views are not the kit's
try:
    lefs
except NameError:
    lefs = " ".join(sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref",
                                                  "sky130_sram_macros", "lef", "*.lef"))))

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_"
ROOT_PORTS = ("core_clk", "fab_clk")
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
WIRING = (b"NEW ", b"+ ROUTED", b"+ FIXED", b"+ COVER", b"+ NOSHIELD", b"+ SHAPE")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)[^()]*\)")
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
started = time.time()


def report(message):
    print(f"clock_levels_image: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"clock_levels_image: ERROR: {message}", flush=True)
    sys.exit(1)


# Drop the DEF escapes, as in gen_engine\[0\], so that names match across sections
def plain(name):
    return name.replace("\\", "")


# Read the SRAM sizes and pin centres
macro_sizes = {}
macro_pins = {}
for path in lefs.split():
    macro = None
    pin = None
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                macro_pins[macro] = {}
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                macro_sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and len(fields) >= 5 and fields[0] == "RECT" and pin not in macro_pins[macro]:
                corners = [float(value) for value in fields[1:5]]
                macro_pins[macro][pin] = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
            elif pin and fields == ["END", pin]:
                pin = None
report(f"read {len(macro_sizes)} macro sizes")

# Read the header, the ports and the clock nets
# Net wiring is skipped line by line, since it is most of the file and none of it is drawn.
units = 1000
die = None
ports = {}
clock_nets = {}
components_offset = None
section = None
statement = b""
wiring = False
offset = 0
with open(layout_def, "rb") as text:
    for line in text:
        line_offset = offset
        offset += len(line)
        line = line.strip()

        if section is None:
            if line.startswith(b"UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(b"DIEAREA"):
                numbers = [int(value) for value in re.findall(rb"-?\d+", line)]
                if len(numbers) >= 4:
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith(b"COMPONENTS"):
                components_offset = line_offset
                section = b"COMPONENTS"
            elif line.startswith(b"PINS ") or line.startswith(b"NETS "):
                section = line.split()[0]
            continue

        if line.startswith(b"END " + section):
            section = None
            continue

        if section == b"PINS":
            statement += b" " + line
            if line.endswith(b";"):
                fields = statement.decode(errors="replace").split()
                statement = b""
                direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INPUT"
                match = LOCATION.search(" ".join(fields))
                if match:
                    ports[fields[1]] = (direction, int(match.group(1)), int(match.group(2)))

        elif section == b"NETS":
            if line.startswith(b"- "):
                statement = line
                wiring = False
            elif line.startswith(WIRING):
                wiring = True
            elif not wiring or line.startswith(b"+ "):
                statement += b" " + line
            if not line.endswith(b";"):
                continue
            header = statement.decode(errors="replace")
            statement = b""
            name = plain(header.split()[1])
            pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(header)]
            rooted = any(instance == "PIN" and pin in ROOT_PORTS for instance, pin in pins)
            if re.search(r"\+\s+USE\s+CLOCK\b", header) or rooted:
                clock_nets[name] = pins

if die is None:
    fail(f"{layout_def} has no DIEAREA")
if not clock_nets:
    fail(f"{layout_def} has no net marked USE CLOCK")
if components_offset is None:
    fail(f"{layout_def} has no COMPONENTS")
report(f"read {len(clock_nets)} clock nets and {len(ports)} ports from {layout_def}")

# Read only the components on clock nets, the clock gates and the macros
wanted = {instance for pins in clock_nets.values() for instance, pin in pins if instance != "PIN"}
components = {}
statement = b""
with open(layout_def, "rb") as text:
    text.seek(components_offset)
    text.readline()
    for line in text:
        line = line.strip()
        if line.startswith(b"END COMPONENTS"):
            break
        statement = statement + b" " + line if statement else line
        if not line.endswith(b";"):
            continue
        fields = statement.split(None, 3)
        statement = b""
        if len(fields) < 4:
            continue
        name = plain(fields[1].decode(errors="replace"))
        master = fields[2].decode(errors="replace")
        if name not in wanted and not master.startswith(CLOCK_GATE) and master not in macro_sizes:
            continue
        match = LOCATION.search(fields[3].decode(errors="replace"))
        if match:
            components[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
report(f"read {len(components)} clock cells, clock gates and macros")

# Find each net's driver and its loads
# Ports are kept as "PIN name", beside the cells, so that the walk below treats both alike.
drivers = {}
loads = {}
for name, pins in clock_nets.items():
    driver = None
    net_loads = []
    for instance, pin in pins:
        if instance == "PIN":
            if ports.get(pin, ("INPUT",))[0] == "INPUT":
                driver = "PIN " + pin
            continue
        if pin == "DIODE" or instance not in components:
            continue
        if pin in OUTPUT_PINS and driver is None:
            driver = instance
        else:
            net_loads.append((instance, pin))
    drivers[name] = driver
    loads[name] = net_loads

driven_nets = {}
for name, driver in drivers.items():
    if driver is not None:
        driven_nets.setdefault(driver, []).append(name)

# Walk the tree from the ports
level = {}
queue = deque()
for port in ports:
    if "PIN " + port in driven_nets:
        level["PIN " + port] = 0
        queue.append("PIN " + port)
while queue:
    cell = queue.popleft()
    for name in driven_nets.get(cell, []):
        for load, pin in loads[name]:
            if load not in level:
                level[load] = level[cell] + 1
                queue.append(load)
roots = sorted(node[4:] for node in level if node.startswith("PIN "))
report(f"clock ports: {', '.join(roots) if roots else 'none'}")

# Count cells at each level
# A net takes the level of the cells that it feeds, so that a wire's colour matches the key's counts.
net_level = {}
for name, driver in drivers.items():
    net_level[name] = level[driver] + 1 if driver in level else None

clock_cells = {}
sinks = {}
for node, depth in level.items():
    if node.startswith("PIN "):
        continue
    if node in driven_nets:
        clock_cells[depth] = clock_cells.get(depth, 0) + 1
    else:
        sinks[depth] = sinks.get(depth, 0) + 1
levels = sorted({depth for depth in net_level.values() if depth is not None})
unreached = sorted(name for name, depth in net_level.items() if depth is None)

# Count the clock gates
gates = sorted(name for name, (master, x, y, orient) in components.items() if master.startswith(CLOCK_GATE))
copies = {name for name in gates if re.search(r"gate_cell_copy_\d+", name)}


# Map 0 to 1 onto the turbo colour scale, by its published polynomial fit
def turbo(fraction):
    red = 0.1357 + fraction * (4.5974 - fraction * (42.3277 - fraction * (130.5887 - fraction * (150.5666 - fraction * 58.1375))))
    green = 0.0914 + fraction * (2.1856 + fraction * (4.8052 - fraction * (14.0195 - fraction * (4.2109 + fraction * 2.7747))))
    blue = 0.1067 + fraction * (12.5925 - fraction * (60.1097 - fraction * (109.0745 - fraction * (88.5066 - fraction * 26.8183))))
    channels = [max(0, min(255, int(round(value * 255)))) for value in (red, green, blue)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Pick one colour per level along the turbo scale
# Every second level is darkened, so that neighbouring levels stay apart when there are twenty or more.
colors = {}
for index, depth in enumerate(levels):
    color = turbo(0.05 + 0.9 * index / max(1, len(levels) - 1))
    if index % 2:
        color = sum(int(((color >> shift) & 0xff) * 0.55) << shift for shift in (16, 8, 0))
    colors[depth] = color

# Print the levels and their colours
for depth in levels:
    report(f"level {depth:2d}: {clock_cells.get(depth, 0):5d} clock cells, {sinks.get(depth, 0):6d} clock sinks, "
           f"wires #{colors[depth]:06x}")
if unreached:
    report(f"{len(unreached)} clock nets not reached from a port, first {unreached[0]}, wires grey")
report(f"{len(gates)} clock gates: {len(gates) - len(copies)} original, {len(copies)} gate copies")

# Set up the drawing
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("clock_levels")
left, bottom, right, top_edge = die
width = right - left
height = top_edge - bottom
scale = min(width, height)
layer_index = {}


def layer(key):
    if key not in layer_index:
        layer_index[key] = layout.layer(len(layer_index) + 1, 0)
    return layer_index[key]


def macro_placement(name):
    master, x, y, orient = components[name]
    size_x, size_y = macro_sizes[master]
    rotation = pya.Trans(ORIENTATIONS.get(orient, 0), False, 0, 0)
    outline = rotation * pya.Box(0, 0, int(size_x * units), int(size_y * units))
    return pya.Trans(x - outline.left, y - outline.bottom) * rotation, outline.moved(x - outline.left, y - outline.bottom)


# Take a standard cell at its origin and a macro at its pin
def position(name, pin=None):
    if name.startswith("PIN "):
        return ports[name[4:]][1], ports[name[4:]][2]
    master, x, y, orient = components[name]
    if master not in macro_sizes:
        return x, y
    placement, box = macro_placement(name)
    if pin not in macro_pins.get(master, {}):
        return box.center().x, box.center().y
    point = placement * pya.Point(int(macro_pins[master][pin][0] * units), int(macro_pins[master][pin][1] * units))
    return point.x, point.y


# Set the wire width by the number of nets at each level
nets_at_level = {}
for depth in net_level.values():
    nets_at_level[depth] = nets_at_level.get(depth, 0) + 1


def wire_width(depth):
    count = nets_at_level[depth]
    if depth is not None and count <= 16:
        return scale // 250
    if depth is not None and count <= 100:
        return scale // 600
    return scale // 2000


def mark(x, y, size, copy):
    if copy:
        arm = size * 3 // 4
        for direction in (1, -1):
            cross = [pya.Point(x - arm, y - direction * arm), pya.Point(x + arm, y + direction * arm)]
            top.shapes(layer("copy")).insert(pya.Path(cross, size // 5))
    else:
        top.shapes(layer("gate")).insert(pya.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))


# Draw the die and the macros
outline = [pya.Point(left, bottom), pya.Point(left, top_edge), pya.Point(right, top_edge),
           pya.Point(right, bottom), pya.Point(left, bottom)]
top.shapes(layer("die")).insert(pya.Path(outline, scale // 400))
macro_count = 0
for name, (master, x, y, orient) in components.items():
    if master in macro_sizes:
        top.shapes(layer("macro")).insert(macro_placement(name)[1])
        macro_count += 1
report(f"{macro_count} SRAM macros")

# Draw each net from its driver to its loads
for name, driver in drivers.items():
    if driver is None:
        continue
    depth = net_level[name]
    key = ("level", depth) if depth is not None else "unreached"
    x0, y0 = position(driver)
    for load, pin in loads[name]:
        x1, y1 = position(load, pin)
        points = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1)]
        top.shapes(layer(key)).insert(pya.Path(points, wire_width(depth)))

# Mark the clock gates
# The marks are made smaller above a thousand gates, so that the wires below them stay visible.
marker = scale // 110 if len(gates) <= 1000 else scale // 200
for name in gates:
    x, y = position(name)
    mark(x, y, marker, name in copies)

# Write the key to the right of the die
generator = pya.TextGenerator.default_generator()
row = height // 34
key_left = right + width // 30
key_top = top_edge - row


def label(text, x, y):
    region = generator.text(text, layout.dbu, row * 0.72 * layout.dbu).moved(x, y)
    top.shapes(layer("text")).insert(region)


entries = [("level  cells  sinks", None)]
for depth in levels:
    cells = clock_cells.get(depth) or "-"
    pins = sinks.get(depth) or "-"
    entries.append((f"{depth:2d}  {cells:>5}  {pins:>5}", ("level", depth)))
if unreached:
    entries.append((f"no port  ({len(unreached)} nets)", "unreached"))
entries.append((f"clock gate  ({len(gates) - len(copies)})", "gate"))
entries.append((f"gate copy  ({len(copies)})", "copy"))
entries.append((f"SRAM  ({macro_count})", "macro"))
for index, (text, key) in enumerate(entries):
    y = key_top - index * row
    if key in ("gate", "copy"):
        mark(key_left + row * 6 // 10, y + row * 35 // 100, max(marker, row // 2), key == "copy")
    elif key is not None:
        top.shapes(layer(key)).insert(pya.Box(key_left, y, key_left + row * 12 // 10, y + row * 7 // 10))
    label(text, key_left + (row * 16 // 10 if key is not None else 0), y)

# Draw, upper levels and gate marks on top, originals above copies
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = {"macro": (0xc8c8c8, 0xa0a0a0), "die": (0x000000, 0x000000), "unreached": (0x7f7f7f, 0x7f7f7f)}
for depth in reversed(levels):
    styles[("level", depth)] = (colors[depth], colors[depth])
styles["copy"] = (0xe0007a, 0xe0007a)
styles["gate"] = (0x000000, 0xffffff)
styles["text"] = (0x000000, 0x000000)
for key, (fill, frame) in styles.items():
    if key not in layer_index:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index[key]).layer}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(scale * layout.dbu / 50))
view.save_image(png, 1500, 1000)
report(f"wrote {png}: {len(clock_nets)} clock nets, {len(gates)} clock gates, {len(copies)} gate copies")
