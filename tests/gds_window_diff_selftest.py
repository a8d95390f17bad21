# Self-test of tests/gds_window_diff.py on small drawn layouts
# Run as: $PYTHON_EXE tests/gds_window_diff_selftest.py FOLDER
# Each case draws a 40 x 30 um die (4 x 3 windows), changes one thing and
# checks the windows that the script reports. The script must also fail on a
# file that is not a layout and on two files whose library cells differ.
import os
import subprocess
import sys

import klayout.db as db

folder = sys.argv[1] if len(sys.argv) > 1 else "build/gds_window_diff_selftest"
os.makedirs(folder, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gds_window_diff.py")
failures = 0


def draw(path, wire=(12.0, 5.0, 14.0, 6.0), cell_at=(31.0, 21.0), extra=None, library_shape=(0.0, 0.0, 1.0, 1.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("INVx1")
    metal1 = layout.layer(19, 0)
    metal2 = layout.layer(20, 0)
    die = layout.layer(235, 0)
    cell.shapes(metal1).insert(db.DBox(*library_shape))
    top.shapes(die).insert(db.DBox(0, 0, 40, 30))
    top.shapes(metal2).insert(db.DBox(*wire))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(*cell_at))))
    if extra:
        top.shapes(metal2).insert(db.DBox(*extra))
    layout.write(path)


def run(old, new, margin):
    result = subprocess.run([sys.executable, script, old, new, "--margin", str(margin)],
                            capture_output=True, text=True)
    windows = None
    for line in result.stdout.splitlines():
        if line.startswith("gds_window_diff: changed windows:"):
            windows = [int(word) for word in line.split(":", 2)[2].split()]
    return result.returncode, windows, result.stdout + result.stderr


def expect(name, old, new, margin, windows):
    global failures
    code, found, text = run(old, new, margin)
    if code != 0 or found != windows:
        failures += 1
        print(f"gds_window_diff_selftest: FAIL {name}: exit {code}, windows {found}, expected {windows}\n{text}")
    else:
        print(f"gds_window_diff_selftest: pass {name}: windows {found}")


def expect_error(name, old, new):
    global failures
    code, _, text = run(old, new, 0.5)
    if code == 0:
        failures += 1
        print(f"gds_window_diff_selftest: FAIL {name}: exit 0\n{text}")
    else:
        print(f"gds_window_diff_selftest: pass {name}: refused")


base = os.path.join(folder, "base.gds")
draw(base)
same = os.path.join(folder, "same.gds")
draw(same)
expect("identical files", base, same, 0.5, [])

# A wire added in window 1 (x 10 to 20, y 0 to 10)
added = os.path.join(folder, "added.gds")
draw(added, extra=(15.0, 2.0, 16.0, 3.0))
expect("added wire", base, added, 0.5, [1])

# The same wire near the edge of window 5 reaches window 6 with a 2 um margin
edge = os.path.join(folder, "edge.gds")
draw(edge, extra=(18.5, 14.0, 19.0, 15.0))
expect("added wire with margin", base, edge, 0.5, [5])
expect("added wire with margin", base, edge, 2.0, [5, 6])

# A cell moved from window 11 to window 0
moved = os.path.join(folder, "moved.gds")
draw(moved, cell_at=(3.0, 3.0))
expect("moved cell", base, moved, 0.5, [0, 11])

# Bad inputs
text_file = os.path.join(folder, "not_a_layout.gds")
with open(text_file, "w") as stream:
    stream.write("not a layout\n")
expect_error("file that is no layout", base, text_file)
library = os.path.join(folder, "library.gds")
draw(library, library_shape=(0.0, 0.0, 1.0, 2.0))
expect_error("library cell that differs", base, library)

if failures:
    print(f"gds_window_diff_selftest: FAILED, {failures} cases")
    sys.exit(1)
print("gds_window_diff_selftest: passed")
