#!/bin/sh
# Withdrawn RAM test
set -u

platform_dir=${PLATFORM_DIR:-build/platform/asap7}
work_dir=${WITHDRAWN_WORK_DIR:-build/flow/withdrawn_macro}
case_netlist=tests/cases/withdrawn_macro.v
design_netlist=${RESULT_DIR:-build/care_raster}/1_synth.v
withdrawn=fakeram7_2048x39
mkdir -p "$work_dir"
failures=0

fail() {
    echo "withdrawn_macro: FAIL: $*"
    failures=$((failures + 1))
}

finish() {
    if [ $failures -ne 0 ]; then
        echo "withdrawn_macro: FAILED, $failures problems"
        exit 1
    fi
    echo "withdrawn_macro: passed"
    exit 0
}

# With "handoff DIR", search every netlist and view of a hand-off set instead
if [ "${1:-}" = "handoff" ]; then
    handoff_dir=${2:?usage: withdrawn_macro.sh handoff DIR}
    echo "withdrawn_macro: searching the hand-off set in $handoff_dir for $withdrawn"
    if [ ! -d "$handoff_dir" ]; then
        fail "$handoff_dir is missing, run make views first"
        finish
    fi

    # Search the text views, each kind of which must be there
    for pattern in '*.v' '*.lef' '*.lib' '*.spef' '*.sdc'; do
        views=$(find "$handoff_dir" -maxdepth 1 -type f -name "$pattern" | sort)
        if [ -z "$views" ]; then
            fail "no $pattern view in $handoff_dir"
            continue
        fi
        for view in $views; do
            hits=$(grep -c "$withdrawn" "$view")
            case $hits in
                ''|*[!0-9]*) fail "could not search $view"; continue ;;
            esac
            if [ "$hits" -ne 0 ]; then
                fail "$view names $withdrawn $hits times: $(grep -m1 -n "$withdrawn" "$view" | cut -c1-120)"
            else
                echo "withdrawn_macro: $view names no $withdrawn"
            fi
        done
    done

    # Read the GDS's cell names with KLayout
    gds_files=$(find "$handoff_dir" -maxdepth 1 -type f -name '*.gds' | sort)
    if [ -z "$gds_files" ]; then
        fail "no GDS in $handoff_dir"
    fi
    cell_script=$work_dir/gds_cells.py
    cat > "$cell_script" <<'PY'
import pya
layout = pya.Layout()
layout.read(gds_file)
for cell in layout.each_cell():
    print(f"cell {cell.name}")
PY
    for gds in $gds_files; do
        cell_list=$work_dir/$(basename "$gds").cells
        if ! klayout -b -r "$cell_script" -rd gds_file="$gds" > "$cell_list" 2>&1; then
            fail "KLayout could not read $gds, see $cell_list"
        elif ! grep -q "^cell " "$cell_list"; then
            fail "KLayout found no cell in $gds, see $cell_list"
        elif grep -q "^cell .*$withdrawn" "$cell_list"; then
            fail "$gds holds the cell $(grep -m1 "^cell .*$withdrawn" "$cell_list" | cut -d' ' -f2)"
        else
            echo "withdrawn_macro: $gds holds $(grep -c "^cell " "$cell_list") cells, none named $withdrawn"
        fi
    done
    finish
fi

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

finish
