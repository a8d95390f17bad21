#!/usr/bin/env python3
"""Figures of two sign-off reports side by side, for a run record

Run as: python3 flow/release_figures.py BASE/report.json ECO/report.json OUT.csv
Writes one row a figure: its name, the value in the first report, in the
second, and the change. Times are in ps, and the list is fixed, so that a
figure missing from either report stops the script.
"""

import csv
import json
import sys

# (figure in report.json, label, scale to the printed unit, unit)
FIGURES = [("verdict", "verdict", None, "")]
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        FIGURES.append((f"setup_slack_{mode}_{corner}_ns", f"setup slack, {mode}, {corner}", 1000.0, "ps"))
    for corner in ("SS", "TT", "FF"):
        FIGURES.append((f"hold_slack_{mode}_{corner}_ns", f"hold slack, {mode}, {corner}", 1000.0, "ps"))
FIGURES += [
    ("clock_skew_ns", "clock skew", 1000.0, "ps"),
    ("clock_slew_ps", "clock slew", 1.0, "ps"),
    ("port_skew_ns", "pass_clk port skew", 1000.0, "ps"),
    ("ir_drop_pct", "worst IR drop", 1.0, "%"),
    ("ir_drop_mv", "worst IR drop", 1.0, "mV"),
    ("power_mw", "power at the IR corner", 1.0, "mW"),
    ("leakage_power_mw", "leakage power", 1.0, "mW"),
    ("synth_cells", "synthesized cells", 1.0, ""),
    ("placed_cells", "placed cells, without taps and fill", 1.0, ""),
    ("cell_area_um2", "cell area", 1.0, "um2"),
    ("utilisation_pct", "utilisation", 1.0, "%"),
    ("registers", "registers", 1.0, ""),
    ("cells_added", "cells added", 1.0, ""),
    ("cells_removed", "cells removed", 1.0, ""),
    ("cells_moved", "cells moved", 1.0, ""),
    ("cells_resized", "cells resized", 1.0, ""),
    ("nets_rerouted", "nets rerouted", 1.0, ""),
    ("wire_length_um", "wire length", 1.0, "um"),
    ("vias", "vias", 1.0, ""),
    ("router_violations", "router violations", 1.0, ""),
    ("drc_violations", "DRC violations in the drawn windows", 1.0, ""),
    ("bench_tile_interval_cycles", "tile_interval_cycles", 1.0, ""),
    ("bench_fetch_loop_cycles", "fetch_loop_cycles", 1.0, ""),
    ("bench_fetch_hold_cycles", "fetch_hold_cycles", 1.0, ""),
    ("mutants_percent", "mutants killed", 1.0, "%"),
    ("lines_percent", "line coverage", 1.0, "%"),
]
# Figures that only an ECO report holds
ECO_ONLY = {"cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"}


def fail(text):
    print(f"release_figures: ERROR: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = {name: (value["value"] if isinstance(value, dict) else value)
                   for name, value in report["figures"].items()}
        figures["verdict"] = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {path}: {error!r}")
    return figures


def shown(value, scale):
    if value is None:
        return ""
    if scale is None:
        return str(value)
    number = float(value) * scale
    if abs(number - round(number)) < 1e-9:
        return str(int(round(number)))
    return f"{number:.2f}"


def main():
    if len(sys.argv) != 4:
        fail("usage: release_figures.py BASE_REPORT ECO_REPORT OUT.csv")
    base, eco = read(sys.argv[1]), read(sys.argv[2])
    rows = []
    for name, label, scale, unit in FIGURES:
        if name not in eco or (name not in base and name not in ECO_ONLY):
            fail(f"figure {name} is missing from a report")
        before, after = base.get(name), eco[name]
        change = ""
        if scale is not None and before is not None and after is not None:
            change = shown(float(after) - float(before), scale)
        rows.append([label, unit, shown(before, scale), shown(after, scale), change])
    with open(sys.argv[3], "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["figure", "unit", "1.0", "1.1", "change"])
        writer.writerows(rows)
    print(f"release_figures: wrote {len(rows)} figures to {sys.argv[3]}")


if __name__ == "__main__":
    main()
