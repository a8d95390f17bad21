# Timing and clock reports of a stage after the clock tree

source flow/settings.tcl
source flow/load.tcl
source flow/clock_tree.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set mode $::env(MODE)
read_platform_lefs
read_corners
read_stage $result_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/${grade_sdc_prefix}_$mode.sdc
set_layer_parasitics

# Take the extracted parasitics of a routed stage at both corners, else estimate them from placement
if {[info exists ::env(SPEF)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(SPEF)
    }
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report $result_dir/reports/${stage}_timing_$mode.txt
set summary $result_dir/reports/${stage}_summary_$mode.txt

# Check the constraints
set setup_report $result_dir/reports/${stage}_check_setup_$mode.txt
check_setup -verbose > $setup_report
set setup_lines [split [string trim [read [open $setup_report]]] "\n"]

# Return the worst slack and the total negative slack of the paths captured by one clock
proc clock_slack {clock delay scene} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Summarize by clock: setup at SS, hold at FF
set channel [open $summary w]
puts $channel "Timing of $stage, mode $mode, propagated clocks, parasitics $parasitics"
puts $channel [format "%-10s %-6s %-7s %12s %12s" clock check corner "WNS (ps)" "TNS (ps)"]
foreach clock {core_clk pass_clk ring_clk} {
    foreach {check delay scene} {setup max ss hold min ff} {
        lassign [clock_slack $clock $delay $scene] worst total
        if {$worst eq ""} {
            error "report_stage: no $check path ends on $clock in mode $mode"
        }
        puts $channel [format "%-10s %-6s %-7s %12.1f %12.1f" $clock $check $scene $worst $total]
    }
}
set warnings [lsearch -all -inline $setup_lines {Warning:*}]
puts $channel "check_setup: [expr {[llength $warnings] ? [join $warnings {; }] : "clean"}]"

# Cells and area
set cell_total 0
set macro_total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_total
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr cell_total
    }
}
puts $channel "cells: $cell_total standard cells without taps, fill and decap, $macro_total macros"
close $channel

# Clock skew, latency and the arrival at SRAMs and port registers
set clocks_report $result_dir/reports/${stage}_clocks_$mode.txt
set channel [open $clocks_report w]
close $channel
report_clock_skew -setup -scenes ss -digits 1 >> $clocks_report
report_clock_skew -hold -scenes ff -digits 1 >> $clocks_report
report_clock_latency -scenes ss -digits 1 >> $clocks_report
report_clock_latency -scenes ff -digits 1 >> $clocks_report
if {$mode eq "func"} {
    set channel [open $clocks_report a]
    report_macro_clock_arrival $channel
    report_port_register_arrival $port_skew_limit_pct $channel
    close $channel
}
report_design_area >> $clocks_report

# Worst paths, and the worst endpoints of each clock
set channel [open $report w]
close $channel
foreach clock {core_clk pass_clk ring_clk} {
    report_checks -path_delay max -scenes ss -to [get_clocks $clock] -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes ff -to [get_clocks $clock] -group_path_count 5 \
        -endpoint_path_count 1 -digits 1 >> $report
}
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [read [open $summary]]
puts [read [open $clocks_report]]
