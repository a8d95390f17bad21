# Own DRC of the windows that sign-off's sampled DRC never drew
#
# Sign-off's DRC runs the deck on a fifth of the die's 10 um windows per run, drawn with more
# weight on windows that hold more wires, so the windows with few wires (over the SRAM macros)
# are seldom drawn by any seed. This check stands in for those windows only: it cuts each window
# that no seed drew out of the GDS, with a margin, runs the platform's KLayout deck on it, and
# fails on any marker inside the window in a rule that the sign-off runs' markers do not name as
# a rule that stock blocks break too.
#
# Run as:
#   $PYTHON_EXE tests/drc_uncovered.py --gds GDS --cover runs/r07_drc_cover.csv \
#       --stock build/signoff/care_raster --out build/drc_uncovered/1.0 --csv runs/X.csv -j 4
# --stock names one or more sign-off output folders whose drc check passed with 0 violations:
# the rules of the markers in their drc/violations.txt are the stock rules. --windows lists
# windows to check instead of those that the cover table leaves out.
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from die_grid import DieGrid


def fail(text):
    print(f"drc_uncovered: ERROR: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Run the platform's DRC deck on the windows that sign-off's DRC never drew")
parser.add_argument("--gds", required=True)
parser.add_argument("--cover", help="table of tests/drc_cover.py; every window it does not name is checked")
parser.add_argument("--windows", help="windows to check, with commas between them, instead of --cover")
parser.add_argument("--stock", nargs="+", required=True, help="sign-off output folders whose drc passed")
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--out", required=True, help="folder for the window files, the deck copy and the reports")
parser.add_argument("--csv", required=True, help="table to write, a row for each window")
parser.add_argument("--margin", type=float, default=2.0, help="um of layout around each window; markers there are not judged")
parser.add_argument("--same-as", help="a sign-off output folder that drew these windows: the markers of each "
                    "rule in each window must equal that run's, to show that the cut windows see what sign-off saw")
parser.add_argument("-j", "--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one window")
args = parser.parse_args()
if bool(args.cover) == bool(args.windows):
    fail("give either --cover or --windows")

# The stock rules, from sign-off runs that passed
stock = set()
for folder in args.stock:
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        violations = int(report["figures"]["drc_violations"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc result of {folder}: {error!r}")
    if check["status"] != "pass" or violations != 0:
        fail(f"{folder}: its drc check did not pass with 0 violations")
    path = os.path.join(folder, "drc", "violations.txt")
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 5:
                    fail(f"{path}:{number}: not a rule and four coordinates: {line.strip()!r}")
                stock.add(words[0])
    except OSError as error:
        fail(f"cannot read {path}: {error!r}")
if not stock:
    fail("the sign-off runs name no stock rule")
print(f"drc_uncovered: {len(stock)} stock rules: {' '.join(sorted(stock))}")

# The die's grid, as in tests/drc_cover.py
if not os.path.isfile(args.gds):
    fail(f"no GDS {args.gds}")
if not os.path.isfile(args.deck):
    fail(f"no deck {args.deck}")
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
try:
    grid = DieGrid(layout, top, args.gds)
except ValueError as error:
    fail(str(error))
die, total = grid.die, grid.total

if args.cover:
    drawn = set()
    try:
        with open(args.cover) as handle:
            for row in csv.DictReader(handle):
                if int(row["violations"]) != 0:
                    fail(f"{args.cover}: seed {row['seed']} had violations")
                drawn |= {int(word) for word in row["windows"].split()}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.cover}: {error!r}")
    windows = sorted(set(range(total)) - drawn)
else:
    try:
        windows = sorted({int(word) for word in args.windows.split(",")})
    except ValueError:
        fail(f"--windows {args.windows} is not a list of numbers")
if not windows or min(windows) < 0 or max(windows) >= total:
    fail(f"no windows to check, or a window outside the grid of {total}")
print(f"drc_uncovered: {len(windows)} windows of {total} to check: {' '.join(map(str, windows))}")


square = grid.square


# A run-time copy of the deck with the thread count of a job. KLayout takes relative paths
# from the deck's folder, so every path that it gets is absolute.
args.out = os.path.abspath(args.out)
os.makedirs(args.out, exist_ok=True)
with open(args.deck) as handle:
    deck_text = handle.read()
if deck_text.count("threads(8)") != 1:
    fail(f"{args.deck} does not set threads(8) once; the copy cannot pin the thread count")
deck = os.path.join(args.out, "deck.lydrc")
with open(deck, "w") as handle:
    handle.write(deck_text.replace("threads(8)", "threads(1)"))

# Cut each window with its margin
for index in windows:
    clip = square(index).enlarged(args.margin, args.margin) & die
    # Flat, so that every marker comes in the window's own coordinates
    cell = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
    layout.flatten(cell, -1, True)
    window = db.Layout()
    window.dbu = layout.dbu
    target = window.create_cell(top.name)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        target.shapes(window.layer(info)).insert(layout.cell(cell).shapes(layer))
    layout.delete_cell(cell)
    window.write(os.path.join(args.out, f"window{index}.gds"))
print(f"drc_uncovered: cut {len(windows)} windows with a margin of {args.margin} um")


def run(index):
    gds = os.path.join(args.out, f"window{index}.gds")
    report = os.path.join(args.out, f"window{index}.lyrdb")
    log = os.path.join(args.out, f"window{index}.log")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return index, f"timed out after {args.timeout} s", None, 0
    except OSError as error:
        return index, f"cannot run klayout: {error!r}", None, 0
    seconds = time.time() - start
    if result.returncode != 0:
        return index, f"klayout ended with {result.returncode} (see {log})", None, seconds
    return index, None, report, seconds


def read_markers(index, report):
    """Markers of each rule inside the window, and the number in its margin only"""
    inside = {}
    margin_only = 0
    core = square(index)
    try:
        tree = ElementTree.parse(report)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"window {index}: cannot read {report}: {error!r}")
    root = tree.getroot()
    if root.find("categories") is None or root.find("items") is None:
        fail(f"window {index}: {report} has no categories or no items")
    # A category with a blank name (the deck's M1.S.2) is named by its description
    names = {}
    for category in root.find("categories"):
        name = category.findtext("name") or ""
        description = category.findtext("description") or ""
        names[name] = name.strip() or description.split(" : ")[0].strip()
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip()
        if len(category) < 2 or category[0] != "'" or category[-1] != "'" or category[1:-1] not in names:
            fail(f"window {index}: {report} has a marker of an unknown category {category!r}")
        rule = names[category[1:-1]]
        values = item.find("values")
        if not rule or values is None:
            fail(f"window {index}: an item of {report} has no rule or no values")
        if (item.findtext("cell") or "").strip() != top.name:
            fail(f"window {index}: a marker of {rule} in {report} lies in cell {item.findtext('cell')}, not the flat window")
        points = []
        for value in values:
            kind, separator, text = (value.text or "").partition(":")
            if kind.strip() not in ("polygon", "edge", "edge-pair", "box", "path"):
                continue
            coordinates = [float(word) for word in number.findall(text)]
            if not separator or len(coordinates) % 2:
                fail(f"window {index}: cannot read the marker {value.text!r} of {rule} in {report}")
            points += list(zip(coordinates[0::2], coordinates[1::2]))
        if not points:
            fail(f"window {index}: a marker of {rule} in {report} has no coordinates")
        box = db.DBox()
        for x, y in points:
            box += db.DPoint(x, y)
        if box.touches(core):
            inside[rule] = inside.get(rule, 0) + 1
        else:
            margin_only += 1
    return inside, margin_only


# Sign-off's markers of each rule in each window, for --same-as
reference = None
if args.same_as:
    reference = {index: {} for index in windows}
    path = os.path.join(args.same_as, "drc", "violations.txt")
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[1:])
                except ValueError:
                    fail(f"{path}:{number}: not a rule and four coordinates: {line.strip()!r}")
                box = db.DBox(x0, y0, x1, y1)
                for index in windows:
                    if box.touches(square(index)):
                        reference[index][words[0]] = reference[index].get(words[0], 0) + 1
    except OSError as error:
        fail(f"cannot read {path}: {error!r}")

failures = []
table = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for index, error, report, seconds in pool.map(run, windows):
        if error:
            failures.append(f"window {index}: {error}")
            continue
        inside, margin_only = read_markers(index, report)
        judged = {rule: count for rule, count in inside.items() if rule not in stock}
        stock_count = sum(count for rule, count in inside.items() if rule in stock)
        for rule, count in sorted(judged.items()):
            failures.append(f"window {index}: {count} markers of {rule}, not a stock rule")
        if reference is not None and inside != reference[index]:
            rules = sorted(set(inside) | set(reference[index]))
            failures.append(f"window {index}: markers differ from {args.same_as}: " + " ".join(
                f"{rule}={inside.get(rule, 0)}/{reference[index].get(rule, 0)}" for rule in rules
                if inside.get(rule, 0) != reference[index].get(rule, 0)))
        elif reference is not None:
            print(f"drc_uncovered: window {index}: the markers of every rule equal those of {args.same_as}")
        table.append([index, sum(judged.values()), " ".join(f"{rule}={count}" for rule, count in sorted(judged.items())),
                      stock_count, margin_only, round(seconds)])
        print(f"drc_uncovered: window {index}: {sum(judged.values())} violations, {stock_count} stock markers, "
              f"{margin_only} in the margin only, {seconds:.0f} s", flush=True)

with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["window", "violations", "violated_rules", "stock_markers", "margin_markers", "seconds"])
    writer.writerows(sorted(table))
print(f"drc_uncovered: wrote {args.csv}, {len(table)} windows")
if failures or len(table) != len(windows):
    for line in failures:
        print(f"drc_uncovered: FAIL: {line}")
    print(f"drc_uncovered: FAIL, {len(failures)} problems in {len(windows)} windows")
    sys.exit(1)
print(f"drc_uncovered: PASS, {len(windows)} windows, 0 violations")
