# GDS from the final DEF
import sys

import pya

# Take the technology, with the LEF files named by absolute path, since the .lyt's paths
# count from the DEF's folder and a DEF read from elsewhere loses its vias
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)
if top is None:
    print(f"stream_gds: ERROR: no cell {design_name} in {def_file}")
    sys.exit(1)

# Empty the cells that the DEF reader drew from LEF, keeping its vias, and take the cells' layout from GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds_file in gds_files.split():
    print(f"stream_gds: reading {gds_file}")
    layout.read(gds_file)

# Keep the top and what it instantiates
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design_name).copy_tree(top)

# Only the macros may stay empty, since they have no GDS
black_boxes = black_box_cells.split()
empty = []
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design_name:
        if cell.name in black_boxes:
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            empty.append(cell.name)
if empty:
    print(f"stream_gds: ERROR: cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Count the vias that the top cell holds on each cut layer
required = required_via_layers.split()
via_counts = {}
top_out = output.cell(design_name)
via_layers = {}
for index in output.layer_indexes():
    info = output.get_info(index)
    if f"{info.layer}/{info.datatype}" in required:
        via_layers[index] = info
for instance in top_out.each_inst():
    child = instance.cell
    if not child.name.startswith("VIA"):
        continue
    for index, info in via_layers.items():
        if not child.shapes(index).is_empty():
            name = f"{info.layer}/{info.datatype}"
            via_counts[name] = via_counts.get(name, 0) + instance.size()
for name in sorted(via_counts):
    print(f"stream_gds: {via_counts[name]} vias on layer {name}")
missing = [layer for layer in required if via_counts.get(layer, 0) == 0]
if missing:
    print(f"stream_gds: ERROR: no vias on layers {' '.join(missing)}")
    sys.exit(1)

output.write(out_file)
print(f"stream_gds: wrote {out_file}")
