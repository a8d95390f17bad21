# Timing of the ECO's changed flops at one corner

source eco/load_corner.tcl
set_thread_count $thread_count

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
