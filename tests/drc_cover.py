# DRC window coverage
# Run as: $PYTHON_EXE tests/drc_cover.py runs/r07_drc_cover.csv 0=build/signoff/release 2=build/signoff/drc_seed2 ...
# For a GDS made by an ECO from a checked one, --base-csv names the older GDS's record and
# --changed the windows in which the two differ (tests/gds_window_diff.py --out): the
# windows checked on the older GDS that did not change count as checked, and are listed.
import argparse
import csv
import glob
import json
import os
import re
import sys

import klayout.db as db

from die_grid import DieGrid

slack_um = 1.0
via_layers = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def fail(text):
    print(f"drc_cover: ERROR: {text}")
    sys.exit(1)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        figures = report["figures"]
        violations = int(figures["drc_violations"])
        stock = int(figures["drc_stock_markers"])
        seconds = float(check["seconds"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc results of {path}: {error!r}")
    if check["status"] not in ("pass", "fail"):
        fail(f"{path}: the drc check ended as {check['status']}")
    counts = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    if counts is None:
        fail(f"{path}: no note gives the number of windows")
    return violations, stock, seconds, counts


# Find the grid square that a window file was cut around
def locate(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    try:
        grid = DieGrid(layout, top, path)
    except ValueError as error:
        fail(str(error))

    # Take the vias, since only those that touch the window are written whole
    vias = db.Box()
    for layer in via_layers:
        index = layout.find_layer(*layer)
        if index is not None:
            vias += top.bbox_per_layer(index)
    if vias.empty():
        fail(f"{path} holds no vias to place it by")
    vias = vias.to_dtype(layout.dbu)

    index = grid.index_at(vias.center())
    square = grid.square(index)
    if not vias.inside(square.enlarged(slack_um, slack_um)):
        fail(f"{path}: vias span {vias}, more than the square {square}")
    return index, grid.total


parser = argparse.ArgumentParser(description="Tabulate the DRC windows of sign-off runs")
parser.add_argument("csv")
parser.add_argument("runs", nargs="+", help="SEED=FOLDER, in the order the runs were made")
parser.add_argument("--base-csv", help="record of the DRC runs on the GDS that the ECO started from")
parser.add_argument("--changed", help="windows in which the two GDS files differ, one a line after a header")
args = parser.parse_args()
if bool(args.base_csv) != bool(args.changed):
    fail("--base-csv and --changed go together")

# Read every report before the slower window files
runs = []
for run in args.runs:
    seed, separator, folder = run.partition("=")
    if not separator or not seed.isdigit():
        fail(f"{run} is not SEED=FOLDER")
    runs.append((seed, folder, read_report(folder)))
print(f"drc_cover: read {len(runs)} reports")

union = set()
table = []
for seed, folder, (violations, stock, seconds, (drawn, total)) in runs:

    # Place each window file of the run
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != drawn:
        fail(f"{folder}: {len(files)} window files, the report names {drawn}")
    windows = set()
    for path in files:
        index, squares = locate(path)
        if squares != total:
            fail(f"{path}: a grid of {squares} squares, the report names {total}")
        windows.add(index)
    if len(windows) != drawn:
        fail(f"{folder}: {drawn} window files fall on only {len(windows)} squares")

    new = windows - union
    union |= windows
    table.append([int(seed), " ".join(str(index) for index in sorted(windows)), len(new), len(union),
                  violations, stock, round(seconds)])
    print(f"drc_cover: seed {seed}: {drawn} windows, {len(new)} new, union {len(union)} of {total}, "
          f"{violations} violations, {stock} stock markers, {seconds:.0f} s")

carried = set()
if args.base_csv:
    try:
        with open(args.base_csv) as handle:
            base_rows = list(csv.DictReader(handle))
        with open(args.changed) as handle:
            lines = handle.read().split()
        if not lines or lines[0] != "window":
            fail(f"{args.changed} does not start with the header 'window'")
        changed = {int(word) for word in lines[1:]}
        base = set()
        for row in base_rows:
            if int(row["violations"]) != 0:
                fail(f"{args.base_csv}: seed {row['seed']} had violations")
            base |= {int(word) for word in row["windows"].split()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the base record: {error!r}")
    if not base_rows:
        fail(f"{args.base_csv} holds no run")
    carried = (base - changed) - union
    table.append(["base", " ".join(str(index) for index in sorted(carried)), len(carried),
                  len(union | carried), 0, "", ""])
    print(f"drc_cover: {len(base)} windows checked on the base GDS, {len(changed)} changed, "
          f"{len(carried)} unchanged and not drawn here carried over")
    union |= carried
print(f"drc_cover: not checked: {' '.join(str(index) for index in sorted(set(range(total)) - union))}")

with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["seed", "windows", "new_windows", "union_windows", "violations", "stock_markers", "seconds"])
    writer.writerows(table)
print(f"drc_cover: wrote {args.csv}, {len(table)} runs, {len(union)} of {total} windows checked")
