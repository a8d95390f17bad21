# Routed layout picture
# Run as: $PYTHON_EXE flow/routed_image.py build/care_raster/6_final.gds runs/r07_routed.png
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the signal wiring of a routed GDS")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

# GDS layer numbers of the kit, with the picture's colours
signal_layers = {
    "M2": (20, "#1f77b4"),
    "M3": (30, "#2ca02c"),
    "M4": (40, "#ff7f0e"),
    "M5": (50, "#d62728"),
    "M6": (60, "#9467bd"),
    "M7": (70, "#000000"),
}
supply_layers = {"M8": 80, "M9": 90}
blockage_layer = (31, 0)
net_key = 1

# Read the layout
source = db.Layout()
try:
    source.read(args.gds)
except RuntimeError as error:
    print(f"routed_image: ERROR: cannot read {args.gds}: {error}")
    sys.exit(1)
tops = source.top_cells()
if len(tops) != 1:
    print(f"routed_image: ERROR: {args.gds} has {len(tops)} top cells, not one")
    sys.exit(1)
top = tops[0]
print(f"routed_image: {args.gds}, top cell {top.name}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")

# Start the picture with the same units
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
outline_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
supply_layer = picture.layer(3, 0)

# Outline every placed cell except filler, decap and taps
skipped = ("FILLER", "DECAP", "TAPCELL")
cells = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith(skipped):
        continue
    box = instance.bbox()
    if box.empty():
        continue
    canvas.shapes(outline_layer).insert(box)
    cells += 1
print(f"routed_image: {cells} cell outlines")

# Mark macros by their placement blockages, since the macros have no layout
blockage = source.find_layer(*blockage_layer)
macros = 0
if blockage is not None:
    for shape in top.shapes(blockage).each():
        canvas.shapes(macro_layer).insert(shape.bbox())
        macros += 1
print(f"routed_image: {macros} macro blockages")

# Split each metal into signal wires and faint supply shapes
def copy_layer(number, signal_index):
    index = source.find_layer(number, 0)
    if index is None:
        return 0
    count = 0
    for shape in top.shapes(index).each():
        if shape.property(net_key) in args.supplies:
            canvas.shapes(supply_layer).insert(shape.polygon)
        else:
            canvas.shapes(signal_index).insert(shape.polygon)
            count += 1
    return count

signal_indexes = {}
for name, (number, colour) in signal_layers.items():
    signal_indexes[name] = picture.layer(number, 0)
    count = copy_layer(number, signal_indexes[name])
    print(f"routed_image: {name} {count} signal shapes")
for name, number in supply_layers.items():
    copy_layer(number, supply_layer)
if sum(canvas.shapes(index).size() for index in signal_indexes.values()) == 0:
    print("routed_image: ERROR: no signal wires on M2 to M7")
    sys.exit(1)

# Set up the view, later layers drawn over earlier ones
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)

def add_layer(index, frame, fill=None, width=1):
    info = picture.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

add_layer(supply_layer, "#f4f4f4", fill="#f4f4f4")
add_layer(outline_layer, "#c8c8c8")
for name, (number, colour) in signal_layers.items():
    add_layer(signal_indexes[name], colour)
add_layer(macro_layer, "#00b0b0", width=3)

# Draw the picture at the die's aspect ratio
view.max_hier()
view.zoom_fit()
box = canvas.dbbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"routed_image: wrote {args.png}, {args.width} x {height} pixels")
