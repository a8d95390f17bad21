# Routing

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_corners
read_stage $result_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics
set_wire_rc -clock -layer $clock_wire_layer

# Keep M8 and M9 for the supply mesh
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $layer_adjustment

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use
set delay_cells [get_lib_cells [lmap pattern $hold_delay_cells {string cat */ $pattern}]]

# Route globally, and stop on any overflow
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $result_dir/reports/5_route_congestion.rpt -verbose} message]} {
    write_db $result_dir/5_grt_failed.odb
    error "route: global routing failed, see $result_dir/reports/5_route_congestion.rpt: $message"
}

# Repair with the global routes' parasitics, legalize and route the repaired nets again.
# A second round follows, because legalizing the first round's hold buffers moved
# neighbours far enough to lose 50 ps of setup in run r03.
foreach round {1 2} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
    set_dont_use $delay_cells
    repair_design -slew_margin 10 -cap_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $result_dir/reports/5_route_congestion_repair_$round.rpt
}
global_connect
write_db $result_dir/5_grt.odb

# Start detailed routing only when timing is nearly met
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: after global routing, setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$max_setup_miss_ps || $hold_slack < -$max_hold_miss_ps} {
    error "route: timing is too far from met for detailed routing (setup at least -$max_setup_miss_ps ps, hold at least -$max_hold_miss_ps ps)"
}

# Route in detail
detailed_route -output_drc $result_dir/reports/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $result_dir/reports/5_route_antennas.txt
report_design_area
write_db $result_dir/5_route.odb
puts "route: wrote $result_dir/5_route.odb"
if {$violations > 0} {
    error "route: detailed routing left $violations violations, see $result_dir/reports/5_route_drc.rpt"
}

# Boxes for the layout picture
source flow/layout_boxes.tcl
write_layout_boxes $result_dir/reports/5_route_boxes.txt
