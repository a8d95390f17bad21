#!/bin/sh
# Floorplan check self-test
set -u

result_dir=${RESULT_DIR:-build/care_raster}
work_dir=build/flow/check_selftest
threads=${THREADS:-4}
placed=$result_dir/4_place.odb
mkdir -p "$work_dir"
failures=0

if [ ! -f "$placed" ]; then
    echo "check_floorplan_selftest: $placed is missing, run make place first" >&2
    exit 1
fi

# Run the check and compare its verdict and the failing check with the expectation
expect() {
    label=$1
    expected=$2
    pattern=$3
    shift 3
    log=$work_dir/$label.log
    env "$@" openroad -exit -no_init -threads "$threads" flow/check_floorplan.tcl > "$log" 2>&1
    status=$?
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        echo "check_floorplan_selftest: $label: passes as expected"
    elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "FAIL $pattern" "$log"; then
        echo "check_floorplan_selftest: $label: fails as expected: $(grep -m1 "FAIL $pattern" "$log" | cut -c1-160)"
    else
        echo "check_floorplan_selftest: $label: UNEXPECTED (exit $status), see $log"
        failures=$((failures + 1))
    fi
}

# Make the bad databases and settings
echo "check_floorplan_selftest: writing bad inputs to $work_dir"
cat > "$work_dir/rotate_macro.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] eq "fakeram7_256x34"} {
        \$inst setPlacementStatus PLACED
        \$inst setOrient R180
        puts "damage: rotated [\$inst getName]"
        break
    }
}
write_db $work_dir/rotated_macro.odb
TCL
cat > "$work_dir/move_pin.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set pin [lindex [[\$block findBTerm load_valid] getBPins] 0]
set box [\$pin getBBox]
set width [expr {[\$box xMax] - [\$box xMin]}]
set die_right [[\$block getDieArea] xMax]
\$pin setPlacementStatus PLACED
foreach shape [\$pin getBoxes] {
    odb::dbBox_destroy \$shape
}
odb::dbBox_create \$pin [[\$block getTech] findLayer M4] [expr {\$die_right - \$width}] [\$box yMin] \$die_right [\$box yMax]
puts "damage: moved load_valid to the east edge"
write_db $work_dir/moved_pin.odb
TCL
cat > "$work_dir/remove_spare_gate.tcl" <<TCL
read_db $placed
set inst [[ord::get_db_block] findInst spare_1_xor]
if {\$inst eq "NULL"} {
    error "damage: no spare_1_xor"
}
\$inst setDoNotTouch 0
odb::dbInst_destroy \$inst
puts "damage: removed spare_1_xor"
write_db $work_dir/spare_gate_removed.odb
TCL
cat > "$work_dir/tie_spare_enable.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set flop [\$block findInst spare_2_flop]
if {\$flop eq "NULL"} {
    error "damage: no spare_2_flop"
}
set enable [\$flop findITerm SE]
\$enable disconnect
\$enable connect [\$block findNet spare_2_low]
puts "damage: tied the SE of spare_2_flop low"
write_db $work_dir/spare_enable_tied.odb
TCL
for script in rotate_macro move_pin remove_spare_gate tie_spare_enable; do
    if ! openroad -exit -no_init "$work_dir/$script.tcl" > "$work_dir/$script.log" 2>&1; then
        echo "check_floorplan_selftest: could not write a bad database, see $work_dir/$script.log" >&2
        exit 1
    fi
done
sed 's/^set signal_layer_top M7$/set signal_layer_top M8/' flow/settings.tcl > "$work_dir/settings_m8.tcl"
if ! grep -q "^set signal_layer_top M8$" "$work_dir/settings_m8.tcl"; then
    echo "check_floorplan_selftest: could not change the top signal layer in the settings copy" >&2
    exit 1
fi
sed 's/^set start_utilization_limit .*$/set start_utilization_limit 0.53/' flow/settings.tcl > "$work_dir/settings_dense.tcl"
if ! grep -q "^set start_utilization_limit 0.53$" "$work_dir/settings_dense.tcl"; then
    echo "check_floorplan_selftest: could not lower the utilization limit in the settings copy" >&2
    exit 1
fi

expect placed pass "" CHECK_DB="$placed"
expect rotated_macro fail macros CHECK_DB="$work_dir/rotated_macro.odb"
expect moved_pin fail pins CHECK_DB="$work_dir/moved_pin.odb"
expect top_layer_m8 fail layers CHECK_DB="$placed" SETTINGS_FILE="$work_dir/settings_m8.tcl"
expect utilization_over fail utilization CHECK_DB="$placed" SETTINGS_FILE="$work_dir/settings_dense.tcl"
expect spare_gate_removed fail spares CHECK_DB="$work_dir/spare_gate_removed.odb"
expect spare_enable_tied fail spares CHECK_DB="$work_dir/spare_enable_tied.odb"

if [ $failures -ne 0 ]; then
    echo "check_floorplan_selftest: FAILED, $failures cases"
    exit 1
fi
echo "check_floorplan_selftest: passed"
