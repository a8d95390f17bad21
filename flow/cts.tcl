# Clock tree

source flow/settings.tcl
source flow/load.tcl
source flow/clock_tree.tcl
set_thread_count $thread_count

read_platform_lefs
read_corners
read_stage $result_dir/4_place.odb
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# Keep repair to the cells that the flow allows
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

# Estimate clock wires on M5, where the tree runs, instead of the platform's average layer
set_wire_rc -clock -layer $clock_wire_layer

# Give the clock gates the drive of a tree root
set clock_gate_master [[ord::get_db] findMaster $clock_gate_cell]
set clock_gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $clock_gate_master
        incr clock_gate_count
    }
}
puts "cts: $clock_gate_count clock gates are $clock_gate_cell"

# Take the SRAMs off the clock net, since the tree builder would put them on a macro tree far ahead of the flops
set macro_clock_pins [detach_macro_clocks]
puts "cts: [llength $macro_clock_pins] SRAM clock pins detached"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Hang each SRAM on a buffer of its own, beside the nearest leaf buffer and driven by the same net.
# Do it before any parasitics estimate, which insert_buffer would then find inconsistent (EST-0104).
attach_macro_clocks $macro_clock_pins
detailed_placement
estimate_parasitics -placement

# Count port delays from the built tree
set ::clock_tree_built 1
read_sdc constraints/care_raster_flow.sdc
set_dont_use $dont_use
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_macro_clock_arrival
report_port_register_arrival $port_skew_limit_pct

# Repair setup at SS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Repair hold at FF with the delay cells too, which the dont-use list bars elsewhere. One HB4 gives
# the delay of three BUFx2, and the pass-through inputs alone need about 60 ps each at FF.
set delay_cells [get_lib_cells [lmap pattern $hold_delay_cells {string cat */ $pattern}]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
set_dont_use $delay_cells

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_register_arrival $port_skew_limit_pct
write_db $result_dir/5_cts.odb
puts "cts: wrote $result_dir/5_cts.odb"

# Boxes for the layout picture
source flow/layout_boxes.tcl
write_layout_boxes $result_dir/reports/5_cts_boxes.txt
