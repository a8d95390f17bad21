# Timing misses of one mode and corner

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
if {$corner ni {SS FF}} {
    error "eco_report: CORNER=$corner, give SS or FF"
}

# Load this corner alone, as sign-off does
read_platform_lefs
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
    read_liberty $lib
}
read_stage $result_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/${grade_sdc_prefix}_$mode.sdc
read_spef $result_dir/$stage.spef
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "eco_report: clock [get_name $clock] is not propagated"
    }
}
puts "eco_report: $stage, mode $mode, corner $corner, $design_name with $result_dir/$stage.spef"

# Collect setup misses at SS, and hold endpoints at FF below the flow's hold margin. The
# earlier stages repair hold on estimated wires, which read up to 12 ps optimistic here, so
# the margin is held on the extracted database.
set lines {}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set threshold [expr {$corner eq "SS" ? 0.0 : $hold_margin_ps}]
foreach path [find_timing_paths -path_delay $delay -slack_max $threshold -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path slack] >= $threshold} {
        continue
    }
    set clock [get_property $path endpoint_clock]
    lappend lines [format "%s %s %.1f %s %s" $check [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}
puts "eco_report: [llength $lines] $check endpoints below $threshold ps of slack"

# Collect the pins over their slew, capacitance and fanout limits
set check_file $out.checks
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000 \
    -no_line_splits > $check_file
set section ""
set electrical 0
set channel [open $check_file]
set check_lines [split [read $channel] "\n"]
close $channel
foreach line $check_lines {
    switch -regexp -matchvar match -- $line {
        {^max (slew|capacitance|fanout)$} {
            set section [lindex $match 1]
        }
        {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} {
            if {$section eq ""} {
                error "eco_report: violation outside a section in $check_file: $line"
            }
            lassign $match -> pin limit value slack
            lappend lines [format "%s %s %s %s" $section $pin $value $limit]
            incr electrical
        }
        {VIOLATED} {
            error "eco_report: unparsed line in $check_file: $line"
        }
    }
}
puts "eco_report: $electrical pins over slew, capacitance or fanout limits"

# Collect the flops' clock pins over the clock slew limit, which sign-off sets at 60 ps at TT.
# They are judged here at SS, where slews are larger, so the list errs on the safe side.
set clock_slew_limit_ps 60.0
set clock_pins 0
if {$corner eq "SS"} {
    foreach pin [all_registers -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew_limit_ps} {
            lappend lines [format "clock_slew %s %.2f %.2f" [get_full_name $pin] $slew $clock_slew_limit_ps]
            incr clock_pins
        }
    }
}
puts "eco_report: $clock_pins register clock pins over $clock_slew_limit_ps ps of slew"

set channel [open $out w]
foreach line $lines {
    puts $channel $line
}
close $channel
puts "eco_report: wrote $out"
