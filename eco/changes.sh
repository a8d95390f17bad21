#!/bin/sh
# Changed registers between the base and patched netlists
set -eu

base=${1:?usage: eco/changes.sh BASE_NETLIST PATCHED_NETLIST OUTPUT_FOLDER}
patched=${2:?}
out=${3:?}
lib_dir=${PLATFORM_DIR:-build/platform/asap7}/lib/NLDM
mkdir -p "$out"

# Write both netlists as JSON
NETLIST=$base JSON=$out/base.json yosys -q -c eco/netlist_json.tcl
NETLIST=$patched JSON=$out/patched.json yosys -q -c eco/netlist_json.tcl

# Compare them point by point with the standard cells of the slow corner
liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*; do
            [ -f "$file" ] || { echo "changes: no $group $vt library in $lib_dir" >&2; exit 1; }
            liberty="$liberty $file"
        done
    done
done
python3 eco/find_changes.py --old "$out/base.json" --new "$out/patched.json" --liberty $liberty --out "$out/changes.json"
