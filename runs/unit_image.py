# Placement picture by unit

import os
import sys

import pya

# Read def, lefs and png, given by klayout -rd
# The name def is a Python keyword, so that variable is read through globals().

units = [
    ("u_segmenter", "segmenter", "#e6194b"),
    ("u_region_store", "region store", "#f58231"),
    ("u_seeder", "seeder", "#ffe119"),
    ("u_scheduler", "scheduler", "#3cb44b"),
    ("gen_engine[0].u_engine", "engine 0", "#4363d8"),
    ("gen_engine[1].u_engine", "engine 1", "#42d4f4"),
    ("u_hit_queue", "hit queue", "#911eb4"),
    ("u_ahb_port", "AHB port", "#f032e6"),
    ("u_config_regs", "config registers", "#9a6324"),
    ("", "other", "#a9a9a9"),
]
skipped_masters = ("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")


def unit_of(name):
    for index, (prefix, _, _) in enumerate(units[:-1]):
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in ("/", "."):
            return index
    return len(units) - 1


def macro_label(name):
    if name.startswith("u_region_store/bank["):
        return "B" + name.split("[")[1].split("]")[0]
    if name.startswith("gen_engine["):
        return "W" + name.split("[")[1].split("]")[0]
    return name.split("/")[-1]


# Read the placed DEF
# The reader takes relative LEF paths from the DEF's folder, so they are resolved here.
lef_files = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    print(f"unit_image: FAIL missing LEF {' '.join(missing)}")
    sys.exit(1)
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()
outline_layer = source.find_layer(pya.LayerInfo("OUTLINE"))
die = top.bbox()
print(f"unit_image: read {top.name}, die {die.width() * source.dbu:.2f} x {die.height() * source.dbu:.2f} um")

# Set up the picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
unit_layers = [picture.layer(100 + index, 0) for index in range(len(units))]
macro_layer = picture.layer(200, 0)
die_layer = picture.layer(201, 0)
text_layer = picture.layer(202, 0)

# Draw each cell in its unit's colour
outlines = {}
counts = [0] * len(units)
macros = []
for inst in top.each_inst():
    name = inst.property(1)
    if name is None:
        continue
    master = inst.cell
    if master.name.startswith(skipped_masters):
        continue
    if master.name not in outlines:
        box = master.bbox_per_layer(outline_layer) if outline_layer is not None else pya.Box()
        outlines[master.name] = box if not box.empty() else master.bbox()
    box = outlines[master.name].transformed(inst.cplx_trans)
    if box.empty():
        print(f"unit_image: FAIL no outline for {master.name}")
        sys.exit(1)
    if master.name.startswith("sky130_sram"):
        macros.append((macro_label(name), box))
        continue
    unit = unit_of(name)
    canvas.shapes(unit_layers[unit]).insert(box)
    counts[unit] += 1
print("unit_image: " + ", ".join(f"{label} {count}" for (_, label, _), count in zip(units, counts)))

# Outline and label the macros
generator = pya.TextGenerator.default_generator()
label_height = 60.0
for label, box in macros:
    canvas.shapes(macro_layer).insert(pya.Box(box))
    text = generator.text(label, source.dbu, label_height / generator.dheight())
    offset = box.center() - text.bbox().center()
    canvas.shapes(text_layer).insert(text.moved(offset.x, offset.y))
print(f"unit_image: {len(macros)} macros")

# Outline the die
frame = pya.Region(die.enlarged(2000, 2000)) - pya.Region(die)
canvas.shapes(die_layer).insert(frame)

# Draw the legend in rows under the die
legend_text = 40.0 / generator.dheight()
swatch = int(45.0 / source.dbu)
gap = int(80.0 / source.dbu)
x = die.left
y = die.bottom - int(100 / source.dbu)
for index, (_, label, _) in enumerate(units):
    text = generator.text(label, source.dbu, legend_text)
    if x + 2 * swatch + text.bbox().width() > die.right:
        x = die.left
        y -= int(80 / source.dbu)
    canvas.shapes(unit_layers[index]).insert(pya.Box(x, y, x + swatch, y + swatch))
    offset = pya.Point(x + 2 * swatch, y) - text.bbox().p1
    canvas.shapes(text_layer).insert(text.moved(offset.x, offset.y))
    x += 2 * swatch + text.bbox().width() + gap

# Show the picture layers with solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
styles = [(layer, color, 0) for layer, (_, _, color) in zip(unit_layers, units)]
styles += [(macro_layer, "#000000", 1), (die_layer, "#000000", 0), (text_layer, "#000000", 0)]
for layer, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 2 if layer == macro_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Size the image to the drawing, at most 1600 pixels wide
drawing = canvas.bbox()
width = 1600
height = int(width * drawing.height() / drawing.width()) + 20
view.save_image(png, width, height)
print(f"unit_image: wrote {png} ({width} x {height})")
