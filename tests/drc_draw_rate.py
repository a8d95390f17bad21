# How often sign-off's DRC seeds drew each window, against the wires in the window
# Run as: $PYTHON_EXE tests/drc_draw_rate.py GDS COVER.csv [COVER.csv ...]
# Counts the top cell's shapes (wires, pins and fill; the cells' own shapes are not counted)
# touching each 10 um window, groups the windows by that count, and prints the mean number of
# draws per seed run of each group. For the windows that no run drew, it prints the expected
# number still not drawn after K more runs, each window taking its group's mean rate.
import csv
import sys

import klayout.db as db

from die_grid import DieGrid


def fail(text):
    print(f"drc_draw_rate: ERROR: {text}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: drc_draw_rate.py GDS COVER.csv [COVER.csv ...]")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
    grid = DieGrid(layout, layout.top_cells()[0], sys.argv[1])
except (RuntimeError, ValueError, IndexError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
top = layout.top_cells()[0]

draws = [0] * grid.total
runs = 0
for path in sys.argv[2:]:
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["seed"] == "base":
                    continue
                runs += 1
                for word in row["windows"].split():
                    draws[int(word)] += 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read {path}: {error!r}")
if runs == 0:
    fail("no seed runs in the tables")

shapes = []
for index in range(grid.total):
    box = grid.square(index).to_itype(layout.dbu)
    shapes.append(sum(sum(1 for _ in top.shapes(layer).each_touching(box)) for layer in layout.layer_indexes()))

edges = [0, 500, 1000, 2000, 3000, 4000, 10 ** 9]
groups = []
print(f"drc_draw_rate: {runs} seed runs of {grid.total} windows")
print("top-cell shapes   windows   draws per run   never drawn")
for low, high in zip(edges, edges[1:]):
    members = [index for index in range(grid.total) if low <= shapes[index] < high]
    if not members:
        continue
    rate = sum(draws[index] for index in members) / len(members) / runs
    never = [index for index in members if draws[index] == 0]
    groups.append((members, rate))
    label = f"{low} to {high - 1}" if high < 10 ** 9 else f"{low} and more"
    print(f"{label:>16}   {len(members):7d}   {rate:13.3f}   {len(never):11d}")

undrawn = [index for index in range(grid.total) if draws[index] == 0]
rate_of = {index: rate for members, rate in groups for index in members}
print(f"drc_draw_rate: {len(undrawn)} windows never drawn")
for more in (25, 50, 100, 200, 400):
    left = sum((1 - rate_of[index]) ** more for index in undrawn)
    print(f"drc_draw_rate: after {more} more runs, about {left:.1f} of them still not drawn")
