# Placed timing of one sign-off mode

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set mode $::env(MODE)
read_platform_lefs
read_corners
read_stage $result_dir/4_place.odb
read_sdc constraints/${grade_sdc_prefix}_$mode.sdc
set_layer_parasitics
estimate_parasitics -placement

set report $result_dir/reports/4_place_timing_$mode.txt
set summary $result_dir/reports/4_place_summary_$mode.txt

# Check the constraints
set setup_report $result_dir/reports/4_place_check_setup_$mode.txt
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
puts $channel "Placed timing, mode $mode, ideal clocks, estimated wires"
puts $channel [format "%-10s %-6s %-7s %12s %12s" clock check corner "WNS (ps)" "TNS (ps)"]
foreach clock {core_clk pass_clk ring_clk} {
    foreach {check delay scene} {setup max ss hold min ff} {
        lassign [clock_slack $clock $delay $scene] worst total
        if {$worst eq ""} {
            error "report_timing: no $check path ends on $clock in mode $mode"
        }
        puts $channel [format "%-10s %-6s %-7s %12.1f %12.1f" $clock $check $scene $worst $total]
    }
}

# Constraint problems, and the Vt mix of the placed cells
# OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift mode the registers
# behind clock gates show as unconstrained here. Sign-off times them.
set warnings [lsearch -all -inline $setup_lines {Warning:*}]
puts $channel "check_setup: [expr {[llength $warnings] ? [join $warnings {; }] : "clean"}]"
set vt_counts {L 0 R 0 SL 0}
set cell_total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr cell_total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_counts $vt
    }
}
puts $channel [format "Vt mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (SLVT limit 32%%)" $cell_total \
    [expr {100.0 * [dict get $vt_counts L] / $cell_total}] [expr {100.0 * [dict get $vt_counts R] / $cell_total}] \
    [expr {100.0 * [dict get $vt_counts SL] / $cell_total}]]
close $channel

# Worst paths by start and end register, then in full, and the worst endpoints of each clock
set channel [open $report w]
close $channel
foreach clock {core_clk pass_clk ring_clk} {
    report_checks -path_delay max -scenes ss -path_group $clock -group_path_count 30 \
        -endpoint_path_count 1 -format short >> $report
}
foreach clock {core_clk pass_clk ring_clk} {
    report_checks -path_delay max -scenes ss -to [get_clocks $clock] -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes ff -to [get_clocks $clock] -group_path_count 3 \
        -endpoint_path_count 1 -digits 1 >> $report
}
report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
puts [read [open $summary]]

# Stop on any constraint problem in functional mode, where OpenSTA sees every clock
if {$mode eq "func" && [llength $warnings] > 0} {
    error "report_timing: check_setup in mode func: [join $warnings {; }]"
}
