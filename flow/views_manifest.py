#!/usr/bin/env python3
# Hand-off manifest

import fnmatch
import hashlib
import os
import subprocess
import sys

# Stage that made each file, and the one that put it into the hand-off set if it differs
STAGES = [
    ("care_raster.gds", "6_final_gds, copied and read back by views_gds"),
    ("care_raster.lef", "views_lef"),
    ("care_raster_pins.rst", "views_lef"),
    ("care_raster_SS.lib", "views_lib_SS"),
    ("care_raster_TT.lib", "views_lib_TT"),
    ("care_raster_FF.lib", "views_lib_FF"),
    ("care_raster.v", "6_final_netlist, copied by views_netlist"),
    ("care_raster_pg.v", "6_final_netlist, copied by views_netlist"),
    ("care_raster.spef", "6_final_spef, copied and read back by views_spef"),
    ("care_raster_func.sdc", "views_sdc_func, 1.06 GHz grade"),
    ("care_raster_shift.sdc", "views_sdc_shift, 1.06 GHz grade"),
    ("care_raster_1200_func.sdc", "views_sdc_1200_func, 1.2 GHz grade"),
    ("care_raster_1200_shift.sdc", "views_sdc_1200_shift, 1.2 GHz grade"),
    ("care_raster_spares.csv", "views_spares, from 6_final.odb"),
    ("setup_platform.sh", "flow/setup_platform.sh of the repository, copied by views_platform"),
    ("signoff/care_raster_1200/*", "signoff run of care_raster_1200, copied by views_signoff"),
    ("signoff/care_raster/*", "signoff run of care_raster, copied by views_signoff"),
]
REQUIRED = [pattern for pattern, _ in STAGES]

NOTES = """\
Parasitics: the platform's extraction rules hold a single corner (one density model), so
care_raster.spef is the only extraction. It stands for SS, TT and FF alike, and no minimum
or maximum RC corner exists.
Liberty: one timing model per corner, each written in its own timer session. The SRAM
macros have typical views only, so every arc through them is an estimate at every corner.
Grades: one database serves both speed grades. The SDC files care_raster_1200_*.sdc hold the
1.2 GHz grade (core period 833 ps), care_raster_*.sdc the 1.06 GHz grade (943 ps); the Liberty
views are written with the 1.2 GHz grade's functional constraints.
Units: times in ps and capacitances in fF, as in the kit's Liberty, in the SDC files too.
Spares: care_raster_spares.csv lists every spare cell by group, with the group's centre, its clock,
the cell's place and whether it is dont_touch. The gates' inputs are on the group's low tie and their
outputs are open; each spare flop is on its clock's scan chain with D on the tie.
Netlists: care_raster.v without supply pins, care_raster_pg.v with VDD and VSS. Both leave
out taps, fill and decap cells, which the GDS holds.
"""


def main():
    handoff_dir = sys.argv[1]
    release = sys.argv[2] if len(sys.argv) > 2 else "unreleased"
    files = []
    for folder, _, names in os.walk(handoff_dir):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), handoff_dir)
            if path != "MANIFEST.txt":
                files.append(path)
    files.sort()

    rows = []
    unknown = []
    for path in files:
        stage = next((stage for pattern, stage in STAGES if fnmatch.fnmatch(path, pattern)), None)
        if stage is None:
            unknown.append(path)
            continue
        with open(os.path.join(handoff_dir, path), "rb") as data:
            checksum = hashlib.sha256(data.read()).hexdigest()
        rows.append((path, os.path.getsize(os.path.join(handoff_dir, path)), checksum, stage))
    if unknown:
        print(f"views_manifest: FAIL: no stage known for {', '.join(unknown)}")
        sys.exit(1)
    missing = [pattern for pattern in REQUIRED if not any(fnmatch.fnmatch(path, pattern) for path in files)]
    if missing:
        print(f"views_manifest: FAIL: missing {', '.join(missing)}")
        sys.exit(1)

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    source = f"commit {commit or 'unknown'}" + (", with changes in the working tree" if changed else "")

    with open(os.path.join(handoff_dir, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"care_raster hand-off set\n\nRelease: {release}\nSource: {source}\n\n{NOTES}\n")
        width = max(len(path) for path, *_ in rows)
        manifest.write(f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Stage\n")
        for path, size, checksum, stage in rows:
            manifest.write(f"{path:<{width}}  {size:>11}  {checksum}  {stage}\n")
    print(f"views_manifest: listed {len(rows)} files in {os.path.join(handoff_dir, 'MANIFEST.txt')}")


if __name__ == "__main__":
    main()
