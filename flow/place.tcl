# Placement

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_corners
read_stage $result_dir/3_spares.odb
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# Keep repair to the cells that the flow allows
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

# Check the constraints before spending time on them
set setup_report $result_dir/reports/4_check_setup.txt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    error "place: check_setup found problems, see $setup_report"
}

# Place the pass-through's first stage under the north pins and its second stage over the south pins
source flow/pass_bands.tcl
set first_band [place_pass_band north $pass_band_rows 2 first_slice first_valid pass_in_valid {pass_in_data[%d]} u_first_gate]
set second_band [place_pass_band south $pass_band_rows 2 second_inverted second_valid pass_out_valid {pass_out_data[%d]} u_second_gate]

# Place globally, timing driven
global_placement -timing_driven -density $place_density

release_pass_band [concat $first_band $second_band]

# Move the ring's spare group beside the ring node, which has no place before global placement
source flow/spare_move.tcl
set block [ord::get_db_block]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set ring_group ""
set ring_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> number] && [[$inst findITerm CLK] getNet] eq $ring_clock_net} {
        set ring_group $number
    } elseif {[string match "$spare_ring_instance.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend ring_flops $inst
    }
}
if {$ring_group eq "" || [llength $ring_flops] == 0} {
    error "place: no spare group on ring_clk or no flop in $spare_ring_instance"
}
set ring_x [expr {[tcl::mathop::+ {*}[lmap inst $ring_flops {expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax]}}]] / (2 * [llength $ring_flops])}]
set ring_y [expr {[tcl::mathop::+ {*}[lmap inst $ring_flops {expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]}}]] / (2 * [llength $ring_flops])}]
set band_bottoms [lmap entry [concat [edge_rows north $pass_band_rows] [edge_rows south $pass_band_rows]] {lindex $entry 0}]
lassign [move_spare_group $ring_group $ring_x $ring_y $band_bottoms] group_x group_y
puts [format "place: spare group %s moved to (%.2f, %.2f) um, beside the %d flops of %s centred at (%.2f, %.2f) um" \
    $ring_group [expr {$group_x / 1000.0}] [expr {$group_y / 1000.0}] [llength $ring_flops] $spare_ring_instance \
    [expr {$ring_x / 1000.0}] [expr {$ring_y / 1000.0}]]

# Stitch the scan chains by location
source flow/stitch.tcl
stitch_scan_chains $scan_chains $sync_first_stage_pattern

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_pass_band_offsets first_slice {pass_in_data[%d]}
report_pass_band_offsets second_inverted {pass_out_data[%d]}

# Connect the supplies of the cells that placement added, and stop on any left open
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "place: $open_supplies supply pins are unconnected"
}

# Count the spare cells apart from the function's
set function_cells 0
set spare_cells 0
set spare_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        incr spare_cells
        dict set spare_groups $group 1
    } else {
        incr function_cells
    }
}
puts "place: $function_cells function cells, $spare_cells spare cells in [dict size $spare_groups] groups, taps and macros left out"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $result_dir/4_place.odb
puts "place: wrote $result_dir/4_place.odb"

# Boxes for the layout picture
source flow/layout_boxes.tcl
write_layout_boxes $result_dir/reports/4_place_boxes.txt
