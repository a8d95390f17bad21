# Self-test of tests/drc_uncovered.py on small drawn layouts
# Run as: $PYTHON_EXE tests/drc_uncovered_selftest.py FOLDER
# Each case draws a 20 x 20 um die (2 x 2 windows of 10 um) with legal M3 wires, plants a wire
# 10 nm wide (under the deck's M3 width) or not, and checks the verdict and the windows named.
# The script must also fail on sign-off runs that did not pass, on a cover table with
# violations, and on a missing deck.
import csv
import json
import os
import subprocess
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "build/drc_uncovered_selftest"
os.makedirs(folder, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_uncovered.py")
failures = 0


def draw(path, narrow=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("care_raster")
    metal3 = layout.layer(30, 0)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
    # Vertical M3 wires, 72 nm wide on a 0.288 um pitch, in every window
    for x in (2.016, 6.048, 12.096, 16.128):
        top.shapes(metal3).insert(db.DBox(x, 1.0, x + 0.072, 19.0))
    if narrow:
        top.shapes(metal3).insert(db.DBox(narrow[0], narrow[1], narrow[0] + 0.010, narrow[1] + 2.0))
    layout.write(path)


def stock(name, rules, violations=0, status="pass"):
    path = os.path.join(folder, name)
    os.makedirs(os.path.join(path, "drc"), exist_ok=True)
    with open(os.path.join(path, "report.json"), "w") as handle:
        json.dump({"checks": {"drc": {"status": status}}, "figures": {"drc_violations": violations}}, handle)
    with open(os.path.join(path, "drc", "violations.txt"), "w") as handle:
        for rule in rules:
            if isinstance(rule, tuple):
                handle.write(f"{rule[0]} {rule[1]}\n")
            else:
                handle.write(f"{rule} 0.0 0.0 0.1 0.1\n")
    return path


def cover(name, windows, violations=0):
    path = os.path.join(folder, name)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seed", "windows", "new_windows", "union_windows", "violations", "stock_markers", "seconds"])
        writer.writerow([0, " ".join(map(str, windows)), len(windows), len(windows), violations, 0, 0])
    return path


def run(name, gds, stock_folder, select, extra=()):
    out = os.path.join(folder, name.replace(" ", "_"))
    result = subprocess.run([sys.executable, script, "--gds", gds, "--stock", stock_folder, "--out", out,
                             "--csv", out + ".csv", "-j", "4", *select, *extra], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, gds, stock_folder, select, code, texts=(), absent=(), extra=()):
    global failures
    found, text = run(name, gds, stock_folder, select, extra)
    missing = [word for word in texts if word not in text]
    present = [word for word in absent if word in text]
    if found != code or missing or present:
        failures += 1
        print(f"drc_uncovered_selftest: FAIL {name}: exit {found}, expected {code}, missing {missing}, "
              f"unexpected {present}\n{text}")
    else:
        print(f"drc_uncovered_selftest: pass {name}: exit {found}")


clean = os.path.join(folder, "clean.gds")
bad = os.path.join(folder, "bad.gds")
edge = os.path.join(folder, "edge.gds")
draw(clean)
draw(bad, narrow=(14.0, 14.0))       # window 3
draw(edge, narrow=(10.5, 4.0))       # window 1, 0.5 um from window 0
stock_ok = stock("stock_ok", ["M1.S.2", "V2.M3.AUX.2"])
all_windows = ["--windows", "0,1,2,3"]

expect("clean layout", clean, stock_ok, all_windows, 0, ["PASS, 4 windows, 0 violations"])
expect("narrow M3 wire in window 3", bad, stock_ok, all_windows, 1,
       ["window 3: 1 markers of M3.W.1, not a stock rule", "FAIL"], ["window 0: 1 markers", "window 1: 1 markers"])
expect("narrow wire in the margin of window 0 only", edge, stock_ok, ["--windows", "0"], 0,
       ["PASS, 1 windows, 0 violations"])
expect("narrow wire in window 1", edge, stock_ok, ["--windows", "1"], 1, ["window 1: 1 markers of M3.W.1"])
expect("cover table leaves out window 3", bad, stock_ok, ["--cover", cover("cover_012.csv", [0, 1, 2])], 1,
       ["1 windows of 4 to check: 3", "window 3: 1 markers of M3.W.1"])
expect("cover table leaves out window 0", bad, stock_ok, ["--cover", cover("cover_123.csv", [1, 2, 3])], 0,
       ["1 windows of 4 to check: 0", "PASS"])
expect("the rule is a stock rule", bad, stock("stock_m3", ["M3.W.1"]), all_windows, 0, ["PASS"])
same = stock("stock_same", [("M3.W.1", "14.0 14.0 14.01 16.0")])
expect("same markers as the sign-off run", bad, same, ["--windows", "2,3"], 0,
       ["window 3: the markers of every rule equal", "window 2: the markers of every rule equal", "PASS"],
       extra=["--same-as", same])
expect("markers differ from the sign-off run", bad, same, ["--windows", "0,3"], 1,
       ["window 0: markers differ", "M1.S.2=0/1"], ["window 3: markers differ"],
       extra=["--same-as", stock("stock_same_m1", ["M1.S.2", ("M3.W.1", "14.0 14.0 14.01 16.0")])])
expect("cover table with violations", bad, stock_ok, ["--cover", cover("cover_bad.csv", [0], violations=2)], 1,
       ["had violations"])
expect("sign-off run with violations", clean, stock("stock_violations", ["M1.S.2"], violations=3), all_windows, 1,
       ["did not pass with 0 violations"])
expect("sign-off run that failed", clean, stock("stock_failed", ["M1.S.2"], status="fail"), all_windows, 1,
       ["did not pass with 0 violations"])
expect("no stock rule named", clean, stock("stock_empty", []), all_windows, 1, ["name no stock rule"])
expect("missing deck", clean, stock_ok, all_windows, 1, ["no deck"], extra=["--deck", os.path.join(folder, "none.lydrc")])
expect("missing GDS", os.path.join(folder, "none.gds"), stock_ok, all_windows, 1, ["no GDS"])

if failures:
    print(f"drc_uncovered_selftest: FAIL, {failures} cases")
    sys.exit(1)
print("drc_uncovered_selftest: PASS")
