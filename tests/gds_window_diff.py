# Windows of the die in which two GDS files differ
# Run as: $PYTHON_EXE tests/gds_window_diff.py OLD.gds NEW.gds [--margin UM] [--out FILE]
#
# The die is cut into the same 10 um grid as the DRC coverage record (tests/drc_cover.py):
# ceil(width / 10) columns and ceil(height / 10) rows of equal pitch, numbered row by row
# from the south-west corner. A window counts as changed when, within the window enlarged
# by the margin, a cell instance was added, removed or moved, or a shape of the top cell
# (wires, vias, pins, labels' boxes) differs on any layer. Cells are compared by name only:
# both files must hold the same library cells, which the script checks by their shapes.
import argparse
import math
import sys

import klayout.db as db

window_um = 10.0
die_layer = (235, 0)


def fail(text):
    print(f"gds_window_diff: ERROR: {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def die_of(layout, top, path):
    index = layout.find_layer(*die_layer)
    if index is None:
        fail(f"{path} has no die area on layer {die_layer[0]}/{die_layer[1]}")
    box = top.dbbox_per_layer(index)
    if box.empty():
        fail(f"{path} has an empty die area")
    return box


# Every instance of the top cell as (cell name, transformation, array) with its box in um
def instances(layout, top):
    found = {}
    for inst in top.each_inst():
        key = (inst.cell.name, str(inst.dcplx_trans), inst.is_regular_array() and
               (inst.na, inst.nb, str(inst.da), str(inst.db)))
        found.setdefault(key, []).append(inst.dbbox())
    return found


# The shapes of every cell below the top, layer by layer, to hold the library equal
def cell_shapes(layout, top):
    shapes = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for info in layout.layer_infos():
            index = layout.find_layer(info)
            region = db.Region(cell.shapes(index))
            if not region.is_empty():
                shapes[(cell.name, info.layer, info.datatype)] = region
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    old_layout, old_top = read(args.old)
    new_layout, new_top = read(args.new)
    if old_top.name != new_top.name:
        fail(f"top cells differ: {old_top.name} and {new_top.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail("the two files have different database units")
    die = die_of(old_layout, old_top, args.old)
    if die != die_of(new_layout, new_top, args.new):
        fail("the die areas differ")

    # Library cells: same names must hold the same shapes
    old_cells, new_cells = cell_shapes(old_layout, old_top), cell_shapes(new_layout, new_top)
    for key in sorted(set(old_cells) & set(new_cells)):
        if not (old_cells[key] ^ new_cells[key]).is_empty():
            fail(f"cell {key[0]} differs on layer {key[1]}/{key[2]} between the files")
    for key in sorted(set(old_cells) ^ set(new_cells)):
        name = key[0]
        in_old = any(k[0] == name for k in old_cells)
        in_new = any(k[0] == name for k in new_cells)
        if in_old and in_new:
            fail(f"cell {name} has layer {key[1]}/{key[2]} in one file only")

    # Places that changed, in um
    changed = []
    old_insts, new_insts = instances(old_layout, old_top), instances(new_layout, new_top)
    moved = 0
    for key in set(old_insts) | set(new_insts):
        before, after = old_insts.get(key, []), new_insts.get(key, [])
        if len(before) != len(after):
            moved += abs(len(before) - len(after))
            changed.extend(before if len(before) > len(after) else after)
    layers = set()
    for layout in (old_layout, new_layout):
        for info in layout.layer_infos():
            layers.add((info.layer, info.datatype))
    shape_layers = 0
    for number, datatype in sorted(layers):
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(number, datatype)
            region = db.Region() if index is None else db.Region(top.shapes(index))
            texts = db.Texts() if index is None else db.Texts(top.shapes(index))
            regions.append((region, texts))
        difference = regions[0][0] ^ regions[1][0]
        if not difference.is_empty():
            shape_layers += 1
            changed.extend(polygon.bbox().to_dtype(old_layout.dbu) for polygon in difference.each_merged())
        old_texts = sorted((text.string, text.x, text.y) for text in regions[0][1].each())
        new_texts = sorted((text.string, text.x, text.y) for text in regions[1][1].each())
        if old_texts != new_texts:
            for text in set(old_texts) ^ set(new_texts):
                point = db.DPoint(text[1] * old_layout.dbu, text[2] * old_layout.dbu)
                changed.append(db.DBox(point, point))

    # Windows touched by a change, with the margin
    columns = math.ceil(die.width() / window_um)
    rows = math.ceil(die.height() / window_um)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    windows = set()
    for box in changed:
        grown = box.enlarged(args.margin, args.margin)
        first_column = max(0, int((grown.left - die.left) // pitch_x))
        last_column = min(columns - 1, int((grown.right - die.left) // pitch_x))
        first_row = max(0, int((grown.bottom - die.bottom) // pitch_y))
        last_row = min(rows - 1, int((grown.top - die.bottom) // pitch_y))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                windows.add(row * columns + column)

    text = (f"gds_window_diff: {args.old} against {args.new}: {moved} instances added, removed or moved, "
            f"top-cell shapes differ on {shape_layers} layers; {len(windows)} of {columns * rows} windows "
            f"changed within a margin of {args.margin} um")
    print(text)
    print("gds_window_diff: changed windows: " + " ".join(str(window) for window in sorted(windows)))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("window\n")
            for window in sorted(windows):
                stream.write(f"{window}\n")


if __name__ == "__main__":
    main()
