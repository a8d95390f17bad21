# Timing of the ECO's changed flops at one corner

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set mode $::env(MODE)
set corner $::env(CORNER)

# Load this corner alone, as sign-off does
read_platform_lefs
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
    read_liberty $lib
}
read_stage $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_$mode.sdc
read_spef $result_dir/6_final.spef
suppress_message STA 1010

# Report the worst path into each changed flop
set delay [expr {$corner eq "FF" ? "min" : "max"}]
puts [format "%-40s %-6s %-6s %10s" pin mode corner "slack (ps)"]
foreach name {u_ring_bridge.read_hold\[0\]_reg u_ring_bridge.read_hold\[1\]_reg u_ring_bridge.read_hold\[2\]_reg
        u_ring_bridge.read_hold\[3\]_reg u_ring_bridge.read_hold\[4\]_reg u_ring_bridge.read_hold\[5\]_reg
        u_ring_node.frame_data\[0\]_reg u_ring_node.frame_data\[1\]_reg} {
    set pin [get_pins $name/D]
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
        error "report_paths: no $delay path ends at $name/D"
    }
    puts [format "%-40s %-6s %-6s %10.1f" [get_full_name $pin] $mode $corner [expr {[get_property $path slack] * 1.0}]]
}
