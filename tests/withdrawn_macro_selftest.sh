#!/bin/sh
# Withdrawn RAM test on planted hand-off sets
set -u

handoff_dir=${1:-build/handoff}
work_dir=${2:-build/withdrawn_macro_selftest}
withdrawn=fakeram7_2048x39
design=care_raster

abort() {
    echo "withdrawn_macro_selftest: FAIL: $*"
    exit 1
}

[ -d "$handoff_dir" ] || abort "$handoff_dir is missing, run make views first"
rm -rf "$work_dir"
mkdir -p "$work_dir"

# The clean set must pass, or a failure below would prove nothing
echo "withdrawn_macro_selftest: the clean set $handoff_dir"
if ! WITHDRAWN_WORK_DIR=$work_dir/clean tests/withdrawn_macro.sh handoff "$handoff_dir" > "$work_dir/clean.log" 2>&1; then
    cat "$work_dir/clean.log"
    abort "the test fails on the clean set"
fi

# Link a copy of the set and replace the planted view by a new file, so the source stays as it was
copy_set() {
    rm -rf "$work_dir/$1"
    cp -al "$handoff_dir" "$work_dir/$1" || abort "could not copy $handoff_dir"
}

plant_text() {
    case_name=$1
    view=$2
    pattern=$3
    copy_set "$case_name"
    target=$work_dir/$case_name/$view
    sed "0,/$pattern/s//$withdrawn/" "$handoff_dir/$view" > "$target.new" || abort "could not plant into $view"
    mv "$target.new" "$target"
    [ "$(grep -c "$withdrawn" "$target")" -ge 1 ] || abort "no $pattern in $view to replace"
    echo "withdrawn_macro_selftest: planted $withdrawn into $target"
}

plant_text netlist $design.v 'fakeram7_256x34'
plant_text sdc ${design}_func.sdc 'fakeram7_256x34'

# Plant a LEF macro of the withdrawn RAM before the library's end
copy_set lef
target=$work_dir/lef/$design.lef
sed '/^END LIBRARY/d' "$handoff_dir/$design.lef" > "$target.new"
cat tests/cases/withdrawn_macro.lef >> "$target.new"
echo "END LIBRARY" >> "$target.new"
mv "$target.new" "$target"
echo "withdrawn_macro_selftest: planted tests/cases/withdrawn_macro.lef into $target"

# Place an empty cell of its name in the GDS's top cell
copy_set gds
target=$work_dir/gds/$design.gds
plant_script=$work_dir/plant_gds.py
cat > "$plant_script" <<'PY'
import pya
layout = pya.Layout()
layout.read(source)
top = layout.cell(design)
cell = layout.create_cell(withdrawn)
top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
layout.write(target)
print(f"plant_gds: placed {withdrawn} in {design}")
PY
rm -f "$target"
klayout -b -r "$plant_script" -rd source="$handoff_dir/$design.gds" -rd target="$target" -rd design=$design \
    -rd withdrawn=$withdrawn > "$work_dir/plant_gds.log" 2>&1 && grep -q "plant_gds: placed" "$work_dir/plant_gds.log" \
    || abort "could not plant into the GDS, see $work_dir/plant_gds.log"
echo "withdrawn_macro_selftest: planted $withdrawn into $target"

# The test must fail on each planted set and name the planted view
failures=0
for case_name in netlist sdc lef gds; do
    log=$work_dir/$case_name.log
    if WITHDRAWN_WORK_DIR=$work_dir/$case_name.work tests/withdrawn_macro.sh handoff "$work_dir/$case_name" > "$log" 2>&1; then
        echo "withdrawn_macro_selftest: FAIL: the test passed with $withdrawn planted into the $case_name view"
        failures=$((failures + 1))
    elif ! grep "withdrawn_macro: FAIL:" "$log" | grep -q "$work_dir/$case_name/"; then
        echo "withdrawn_macro_selftest: FAIL: the test failed on $case_name without naming the planted view, see $log"
        failures=$((failures + 1))
    else
        echo "withdrawn_macro_selftest: $case_name: $(grep -m1 "withdrawn_macro: FAIL:" "$log" | cut -c1-150)"
    fi
done
[ $failures -eq 0 ] || abort "$failures planted views went through"
echo "withdrawn_macro_selftest: passed, the test failed on every planted view"
