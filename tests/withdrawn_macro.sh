#!/bin/sh
# Withdrawn RAM test
set -u

platform_dir=${PLATFORM_DIR:-build/platform/asap7}
work_dir=build/flow/withdrawn_macro
case_netlist=tests/cases/withdrawn_macro.v
design_netlist=${RESULT_DIR:-build/care_raster}/1_synth.v
withdrawn=fakeram7_2048x39
mkdir -p "$work_dir"
failures=0

fail() {
    echo "withdrawn_macro: FAIL: $*"
    failures=$((failures + 1))
}

# The platform copy must hold no view of the RAM
echo "withdrawn_macro: searching $platform_dir for $withdrawn"
if [ ! -d "$platform_dir" ]; then
    fail "$platform_dir is missing, run make platform first"
elif grep -rlq "$withdrawn" "$platform_dir"; then
    fail "$platform_dir still names $withdrawn: $(grep -rl "$withdrawn" "$platform_dir" | head -3)"
else
    echo "withdrawn_macro: $platform_dir names no $withdrawn"
fi

# Synthesis of a netlist that instantiates it must stop and name it
echo "withdrawn_macro: synthesizing $case_netlist"
if RTL_FILES=$case_netlist RESULT_DIR=$work_dir TMPDIR=/tmp yosys -c flow/synth.tcl > "$work_dir/synth.log" 2>&1; then
    fail "synthesis of $case_netlist passed"
elif ! grep -q "$withdrawn" "$work_dir/synth.log"; then
    fail "synthesis stopped without naming $withdrawn, see $work_dir/synth.log"
else
    echo "withdrawn_macro: synthesis stopped: $(grep -m1 -i "error.*$withdrawn\|$withdrawn.*error\|unknown module.*$withdrawn" "$work_dir/synth.log" | cut -c1-160)"
fi

# Linking against the platform copy must stop on it too, and pass for the design
link_script=$work_dir/link.tcl
cat > "$link_script" <<TCL
source flow/settings.tcl
source flow/load.tcl
read_platform_lefs
read_verilog \$::env(NETLIST)
link_design care_raster
puts "withdrawn_macro: linked \$::env(NETLIST)"
TCL
echo "withdrawn_macro: linking $case_netlist"
if NETLIST=$case_netlist PLATFORM_DIR=$platform_dir openroad -exit -no_init "$link_script" > "$work_dir/link_case.log" 2>&1 \
        && grep -q "withdrawn_macro: linked" "$work_dir/link_case.log"; then
    fail "linking $case_netlist passed"
elif ! grep -q "$withdrawn" "$work_dir/link_case.log"; then
    fail "linking stopped without naming $withdrawn, see $work_dir/link_case.log"
else
    echo "withdrawn_macro: linking stopped: $(grep -m1 "ERROR.*$withdrawn" "$work_dir/link_case.log" | cut -c1-160)"
fi

echo "withdrawn_macro: linking $design_netlist"
if [ ! -f "$design_netlist" ]; then
    fail "$design_netlist is missing, run make synth first"
elif grep -q "$withdrawn" "$design_netlist"; then
    fail "$design_netlist names $withdrawn"
elif ! NETLIST=$design_netlist PLATFORM_DIR=$platform_dir openroad -exit -no_init "$link_script" > "$work_dir/link_design.log" 2>&1 \
        || ! grep -q "withdrawn_macro: linked" "$work_dir/link_design.log"; then
    fail "linking $design_netlist failed, see $work_dir/link_design.log"
else
    echo "withdrawn_macro: $design_netlist links"
fi

if [ $failures -ne 0 ]; then
    echo "withdrawn_macro: FAILED, $failures problems"
    exit 1
fi
echo "withdrawn_macro: passed"
