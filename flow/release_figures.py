#!/usr/bin/env python3
"""Figures of sign-off reports side by side, for a run record

Run as: python3 flow/release_figures.py OUT.csv LABEL=report.json LABEL=report.json ...
Writes one row a figure: its name, its unit and its value in each report, the
first report being the reference. Times are in ps, and the list is fixed, so
that a figure missing from any report stops the script, except the ECO's own
figures, which only an ECO report holds.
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
    ("port_skew_ns", "worst port skew", 1000.0, "ps"),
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
    if len(sys.argv) < 4 or not all("=" in argument for argument in sys.argv[2:]):
        fail("usage: release_figures.py OUT.csv LABEL=REPORT LABEL=REPORT ...")
    labels = [argument.split("=", 1)[0] for argument in sys.argv[2:]]
    reports = [read(argument.split("=", 1)[1]) for argument in sys.argv[2:]]
    rows = []
    for name, label, scale, unit in FIGURES:
        if name in ECO_ONLY and not any(name in report for report in reports):
            continue
        missing = [labels[index] for index, report in enumerate(reports)
                   if name not in report and name not in ECO_ONLY]
        if missing:
            fail(f"figure {name} is missing from the report of {', '.join(missing)}")
        rows.append([label, unit] + [shown(report.get(name), scale) for report in reports])
    with open(sys.argv[1], "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["figure", "unit"] + labels)
        writer.writerows(rows)
    print(f"release_figures: wrote {len(rows)} figures of {len(reports)} reports to {sys.argv[1]}")


if __name__ == "__main__":
    main()
