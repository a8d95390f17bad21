# Setup path families of one stage

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set slack_limit [expr {$clock_period_ps * 0.05}]
read_platform_lefs
read_corners
read_stage $result_dir/$stage.odb
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
}
read_sdc constraints/${grade_sdc_prefix}_func.sdc
set_layer_parasitics
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Name a pin's family by its instance path with indices and bit numbers taken out
proc family_of {pin_name} {
    regsub -all {\[[0-9]+\]} $pin_name {[*]} name
    regsub -all {_[0-9]+_} $name {_N_} name
    regsub {/[A-Z]+[0-9]*$} $name {} name
    return $name
}

# Group every core_clk endpoint within 5% of the period by start and end family
set families {}
set count 0
foreach path [find_timing_paths -path_delay max -to [get_clocks core_clk] -scenes ss \
        -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_limit] {
    set slack [get_property $path slack]
    set start [family_of [get_full_name [get_property $path startpoint]]]
    set end [family_of [get_full_name [get_property $path endpoint]]]
    set key [list $start $end]
    if {[dict exists $families $key]} {
        lassign [dict get $families $key] number worst
        dict set families $key [list [incr number] [expr {min($worst, $slack)}]]
    } else {
        dict set families $key [list 1 $slack]
    }
    incr count
}

# Report the families, worst first
set report $result_dir/reports/${stage}_path_families.txt
set channel [open $report w]
puts $channel "Setup endpoints of core_clk at SS, mode func, within [format %.1f $slack_limit] ps of slack ([expr {$clock_period_ps}] ps period), $count in all"
puts $channel [format "%9s %9s  %s" "worst(ps)" endpoints "start family -> end family"]
foreach entry [lsort -real -index 1 [lmap {key value} $families {list $key [lindex $value 1] [lindex $value 0]}]] {
    lassign $entry key worst number
    puts $channel [format "%9.1f %9d  %s -> %s" $worst $number [lindex $key 0] [lindex $key 1]]
}
close $channel
puts "path_families: $count endpoints in [dict size $families] families, written to $report"
