# Timing ECO on the routed database

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set stage_start [clock seconds]
set reports $result_dir/reports
file mkdir $reports $result_dir/eco $result_dir/logs
file delete $result_dir/5_eco.odb

# Time since the stage began
proc elapsed {} {
    global stage_start
    return "[expr {[clock seconds] - $stage_start}] s"
}

# Time every mode and corner of a stage in sessions of their own, and return
# {mode corner class object value detail...} for each miss
proc time_corners {stage label} {
    global result_dir thread_count
    set parallel [expr {min(4, max(1, $thread_count))}]
    set threads [expr {max(1, $thread_count / $parallel)}]
    set jobs {}
    foreach mode {func shift} {
        foreach corner {SS FF} {
            lappend jobs [list $mode $corner]
        }
    }
    set misses {}
    set failed {}
    while {[llength $jobs] > 0} {
        set running {}
        foreach job [lrange $jobs 0 [expr {$parallel - 1}]] {
            lassign $job mode corner
            set out $result_dir/eco/${label}_${mode}_$corner.txt
            set log $result_dir/logs/5_eco_${label}_${mode}_$corner.log
            file delete $out
            puts "eco: timing $stage in mode $mode at $corner, log in $log"
            set command [list env MODE=$mode CORNER=$corner STAGE=$stage OUT=$out THREADS=$threads \
                openroad -exit -no_init -threads $threads flow/eco_report.tcl >& $log]
            lappend running [list $mode $corner $out $log [open "|$command" w]]
        }
        set jobs [lrange $jobs $parallel end]
        foreach session $running {
            lassign $session mode corner out log channel
            if {[catch {close $channel}] || ![file exists $out]} {
                lappend failed $log
                continue
            }
            set file [open $out]
            foreach line [split [string trim [read $file]] "\n"] {
                if {$line ne ""} {
                    lappend misses [list $mode $corner {*}$line]
                }
            }
            close $file
        }
    }
    if {[llength $failed] > 0} {
        error "eco: timing sessions failed, see [join $failed {, }]"
    }
    return $misses
}

# Count the misses by mode, corner and class, zeros included
proc miss_counts {misses} {
    set counts {}
    foreach mode {func shift} {
        foreach corner {SS FF} {
            foreach class {setup hold slew capacitance fanout clock_slew} {
                dict set counts "$mode $corner $class" 0
            }
        }
    }
    foreach miss $misses {
        dict incr counts [lrange $miss 0 2]
    }
    return $counts
}

# Write a report of misses with their counts
proc write_misses {file title misses} {
    set channel [open $file w]
    puts $channel $title
    puts $channel "Extracted parasitics, propagated clocks, one session for each mode and corner"
    puts $channel "setup at SS and hold at FF (slack in ps), slew (ps), capacitance (fF) and fanout at both,"
    puts $channel "register clock pins over the clock slew limit (ps) at SS"
    puts $channel ""
    puts $channel [format "%-6s %-6s %6s %6s %6s %12s %7s %11s" mode corner setup hold slew capacitance fanout clock_slew]
    set counts [miss_counts $misses]
    foreach mode {func shift} {
        foreach corner {SS FF} {
            set row [format "%-6s %-6s" $mode $corner]
            foreach {class width} {setup 6 hold 6 slew 6 capacitance 12 fanout 7 clock_slew 11} {
                append row [format " %${width}d" [dict get $counts "$mode $corner $class"]]
            }
            puts $channel $row
        }
    }
    puts $channel ""
    puts $channel [format "%-6s %-6s %-12s %-60s %10s %s" mode corner class object value detail]
    foreach miss $misses {
        lassign $miss mode corner class object value
        set detail [lrange $miss 5 end]
        if {$class in {slew capacitance fanout clock_slew}} {
            set detail "limit [lindex $detail 0]"
        } else {
            set detail "from [lindex $detail 0], clock [lindex $detail 1]"
        }
        puts $channel [format "%-6s %-6s %-12s %-60s %10s %s" $mode $corner $class $object $value $detail]
    }
    close $channel
}

# Report the misses of the routed database
set before [time_corners 5_route before]
write_misses $reports/5_eco_before.txt "Misses of 5_route before the ECO" $before
puts "eco: [llength $before] misses before the ECO, in $reports/5_eco_before.txt ([elapsed])"

# Copy a clean database unchanged
if {[llength $before] == 0} {
    file copy -force $result_dir/5_route.odb $result_dir/5_eco.odb
    file copy -force $reports/5_eco_before.txt $reports/5_eco_after.txt
    set channel [open $reports/5_eco_summary.txt w]
    puts $channel "ECO of 5_route: no misses in any mode or corner, 5_eco.odb is 5_route.odb unchanged"
    puts $channel "5_eco_after.txt repeats the report before the ECO, since nothing was changed"
    close $channel
    puts "eco: no misses, copied $result_dir/5_route.odb to $result_dir/5_eco.odb unchanged"
    exit
}

# Sort the misses into the repairs
set hold_slack {}
set setup_slack {}
set electrical_pins {}
set clock_slew_pins {}
foreach miss $before {
    lassign $miss mode corner class object value
    switch $class {
        hold {
            if {![dict exists $hold_slack $object] || $value < [dict get $hold_slack $object]} {
                dict set hold_slack $object $value
            }
        }
        setup {
            if {![dict exists $setup_slack $object] || $value < [dict get $setup_slack $object]} {
                dict set setup_slack $object $value
            }
        }
        clock_slew {
            dict set clock_slew_pins $object $value
        }
        default {
            dict lappend electrical_pins $object "$class $mode $corner"
        }
    }
}

# Load the routed database with both corners for the repairs
read_platform_lefs
read_corners
read_stage $result_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics

# Silence the warning on clock pairs without a common period, which each path search repeats
suppress_message STA 1010
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $layer_adjustment

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use
set block [ord::get_db_block]

# Stop if fill is present, since the routed stage must not hold any yet
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_count
    }
}
if {$fill_count > 0} {
    error "eco: 5_route.odb holds $fill_count fill cells, expected none before the final stage"
}
puts "eco: no fill cells in 5_route.odb"

# Note each cell's master, place and nets, to find what the repairs change
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Return the added, resized and removed cells between two states as {added resized removed}
proc state_changes {old new} {
    set added {}
    set resized {}
    set removed {}
    dict for {name entry} $new {
        if {![dict exists $old $name]} {
            lappend added [list $name [lindex $entry 0]]
        } elseif {[lindex [dict get $old $name] 0] ne [lindex $entry 0]} {
            lappend resized [list $name [lindex [dict get $old $name] 0] [lindex $entry 0]]
        }
    }
    dict for {name entry} $old {
        if {![dict exists $new $name]} {
            lappend removed [list $name [lindex $entry 0]]
        }
    }
    return [list $added $resized $removed]
}

# Describe a repair's changes, one line for each cell
proc describe_changes {label changes} {
    lassign $changes added resized removed
    set lines [list "$label: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed"]
    foreach entry $added {
        lappend lines "  added   [lindex $entry 0] [lindex $entry 1]"
    }
    foreach entry $resized {
        lappend lines "  resized [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]"
    }
    foreach entry $removed {
        lappend lines "  removed [lindex $entry 0] [lindex $entry 1]"
    }
    return $lines
}

# Hold every cell and net except the given ones, and return the objects that held it already
proc hold_all_except {inst_names net_names} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
        } elseif {![dict exists $inst_names [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held $net
        } elseif {![$net isSpecial] && ![dict exists $net_names [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $held
}

# Release every cell and net, except those that were held before
proc release_all {held} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set start_state [cell_state]
set changes_text {}

# Time the repairs with the extracted parasitics at both corners
foreach corner {ss ff} {
    read_spef -corner $corner $result_dir/5_route.spef
}
global_route -start_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Return the timer's pin or port of a name
proc timer_term {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        return $port
    }
    error "eco: no pin or port $name"
}

# Return the database terminal of a pin or port as the timer names it, since the database escapes brackets
proc db_term {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return [sta::sta_to_db_pin $pin]
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
        return [sta::sta_to_db_port $port]
    }
    return NULL
}

# Repair the named slew, capacitance and fanout nets alone
set electrical_nets {}
set net_cells {}
dict for {pin classes} $electrical_pins {
    set term [db_term $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: no net on $pin"
    }
    set net [$term getNet]
    dict set electrical_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        dict set net_cells [[$iterm getInst] getName] 1
    }
}
if {[dict size $electrical_nets] > 0} {
    puts "eco: repair_design on [dict size $electrical_nets] nets: [join [dict keys $electrical_nets] {, }]"
    set step_state [cell_state]
    set held [hold_all_except $net_cells $electrical_nets]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    release_all $held
    set lines [describe_changes "repair_design on [dict size $electrical_nets] nets" [state_changes $step_state [cell_state]]]
    puts [join $lines "\n"]
    lappend changes_text {*}$lines
}

# Give each register clock pin over the clock slew limit a buffer of its own beside the flop, so
# that the long leaf wire ends on the buffer's input and the flop sees a sharp edge
set clock_pin_buffer BUFx4_ASAP7_75t_L
set clock_pin_count 0
set clock_pin_lines {}
dict for {pin slew} $clock_slew_pins {
    set flop [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set box [$flop getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins [get_pins $pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_clock_pin_$clock_pin_count -net_name eco_clock_pin_net_$clock_pin_count
    incr clock_pin_count
    lappend clock_pin_lines [format "  %s %.1f ps before" $pin $slew]
}
if {$clock_pin_count > 0} {
    lappend changes_text "insert_buffer at $clock_pin_count register clock pins: $clock_pin_count $clock_pin_buffer cells (eco_clock_pin_*)"
    lappend changes_text {*}$clock_pin_lines
    puts "eco: $clock_pin_count buffers at register clock pins over the clock slew limit"
}

set setup_target_ps 5.0

# No clock is delayed here: a clock gate whose enable misses setup is repaired on its enable logic
# like any other endpoint, and its cause belongs in the RTL (Care-area rasterizer plan, Worst setup
# paths).

# Repair setup on the cells that lead to the named endpoints alone. Moves that reconnect
# loads are left out, since the loads outside the fan-in are held (ODB-0370).
if {[dict size $setup_slack] > 0} {
    set endpoints {}
    set cone {}
    foreach name [dict keys $setup_slack] {
        set term [timer_term $name]
        lappend endpoints $term
        if {[string first / $name] >= 0} {
            dict set cone [[sta::sta_to_db_inst [get_cells -of_objects $term]] getName] 1
        }
    }
    foreach cell [get_fanin -to $endpoints -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
            dict set cone [$inst getName] 1
        }
    }
    set cone_nets {}
    foreach name [dict keys $cone] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set cone_nets [$net getName] 1
            }
        }
    }

    # Widen the margin by how far the repair session's slack lies above the one-corner report,
    # so that the repair sees each named endpoint as short.
    set estimate_gap 0.0
    dict for {pin slack} $setup_slack {
        set path [lindex [find_timing_paths -to [timer_term $pin] -path_delay max -scenes ss] 0]
        if {$path ne ""} {
            set estimate_gap [expr {max($estimate_gap, [get_property $path slack] - $slack)}]
        }
    }
    set margin [expr {$setup_target_ps + $estimate_gap}]
    puts [format "eco: repair_timing -setup on %d endpoints, %d cells in their fan-in, margin %.1f ps" \
        [dict size $setup_slack] [dict size $cone] $margin]
    set step_state [cell_state]
    set held [hold_all_except $cone $cone_nets]
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_size_down -verbose
    release_all $held
    set lines [describe_changes "repair_timing -setup on [dict size $setup_slack] endpoints" [state_changes $step_state [cell_state]]]
    puts [join $lines "\n"]
    lappend changes_text {*}$lines
}

# Return the slack at a pin, or "" if no path ends there
proc pin_slack {pin delay scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
    if {$path eq ""} {
        return ""
    }
    return [get_property $path slack]
}

# Delay the named hold endpoints with buffer chains. The estimate's error at each endpoint is
# taken from the one-corner report before any change, and each round adds one buffer where the
# corrected slack is still short, as long as the endpoint keeps the setup margin.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_target_ps $hold_margin_ps
set hold_chain_limit 6
set hold_count 0
set hold_offsets {}
set hold_chains {}
set hold_skipped {}
set dbu [$block getDbUnitsPerMicron]
dict for {pin slack} $hold_slack {
    if {[string first / $pin] < 0} {
        lappend hold_skipped "$pin (a port)"
        continue
    }
    set estimate [pin_slack [get_pins $pin] min ff]
    if {$estimate eq ""} {
        error "eco: no hold path ends at $pin in the repair session"
    }
    dict set hold_offsets $pin [expr {$slack - $estimate}]
    dict set hold_chains $pin 0
}
if {[dict size $hold_offsets] > 0} {
    set offsets [lsort -real [dict values $hold_offsets]]
    puts [format "eco: hold at FF in the repair session lies %.1f to %.1f ps from the one-corner report" \
        [expr {-[lindex $offsets end]}] [expr {-[lindex $offsets 0]}]]
}
for {set round 1} {$round <= $hold_chain_limit && [dict size $hold_offsets] > 0} {incr round} {
    set inserted 0
    dict for {pin offset} $hold_offsets {
        set hold [expr {[pin_slack [get_pins $pin] min ff] + $offset}]
        set setup [pin_slack [get_pins $pin] max ss]
        if {$hold >= $hold_target_ps} {
            dict unset hold_offsets $pin
            continue
        }
        if {$setup ne "" && $setup < $setup_margin_ps} {
            lappend hold_skipped [format "%s (hold %.1f ps, setup %.1f ps after %d buffers)" \
                $pin $hold $setup [dict get $hold_chains $pin]]
            dict unset hold_offsets $pin
            continue
        }
        lassign [[db_term $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
        incr hold_count
        incr inserted
        dict incr hold_chains $pin
    }
    puts "eco: hold round $round, $inserted buffers inserted"
}
foreach pin [dict keys $hold_offsets] {
    set hold [expr {[pin_slack [get_pins $pin] min ff] + [dict get $hold_offsets $pin]}]
    if {$hold < $hold_target_ps} {
        lappend hold_skipped [format "%s (hold %.1f ps after %d buffers, the chain limit)" \
            $pin $hold [dict get $hold_chains $pin]]
    }
}
lappend changes_text "insert_buffer on [dict size $hold_chains] hold endpoints: $hold_count $hold_buffer cells (eco_hold_*)"
dict for {pin count} $hold_chains {
    lappend changes_text [format "  %s %d buffers, %.1f ps before" $pin $count [dict get $hold_slack $pin]]
}
foreach entry $hold_skipped {
    lappend changes_text "  left open: $entry"
}

# Legalize only the new and resized cells
set repaired_state [cell_state]
lassign [state_changes $start_state $repaired_state] added resized removed
set free {}
foreach entry [concat $added $resized] {
    dict set free [lindex $entry 0] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: legalizing [dict size $free] cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Find every net whose pins were added, moved, resized or reconnected
set final_state [cell_state]
set touched {}
set moved 0
set reconnected 0
dict for {name entry} $final_state {
    if {[dict exists $start_state $name]} {
        set old [dict get $start_state $name]
        if {$old eq $entry} {
            continue
        }
        if {[lrange $old 0 2] ne [lrange $entry 0 2]} {
            if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
                incr moved
            }
            set nets [concat [lindex $old 3] [lindex $entry 3]]
        } else {
            incr reconnected
            set nets {}
            foreach old_net [lindex $old 3] new_net [lindex $entry 3] {
                if {$old_net ne $new_net} {
                    lappend nets $old_net $new_net
                }
            }
        }
    } else {
        set nets [lindex $entry 3]
    }
    foreach net_name $nets {
        if {$net_name ne ""} {
            dict set touched $net_name 1
        }
    }
}
foreach entry $removed {
    foreach net_name [lindex [dict get $start_state [lindex $entry 0]] 3] {
        if {$net_name ne ""} {
            dict set touched $net_name 1
        }
    }
}

# Drop their wires, so that the routers connect them afresh
proc drop_wires {net_names} {
    set block [ord::get_db_block]
    set dropped {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend dropped $name
    }
    return $dropped
}
set rerouted [drop_wires [dict keys $touched]]
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, $moved moved, $reconnected reconnected"
puts "eco: [llength $rerouted] nets to route again ([elapsed])"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Route in detail. Pins next to the new cells can lose their access (DRT-1231), so the nets
# that the error names lose their wires too and routing starts again.
set route_attempt 1
set route_command [list detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
while {[catch {tee -variable route_log $route_command} message]} {
    set access_lines [lsearch -all -inline [split $route_log "\n"] *DRT-1231*]
    if {[llength $access_lines] == 0 || $route_attempt >= 3} {
        error "eco: detailed routing failed: $message"
    }
    set blocked {}
    foreach name [regexp -all -inline {[^\s(){}]+/[^\s(){}]+} [join $access_lines "\n"]] {
        set term [$block findITerm $name]
        if {$term eq "NULL"} {
            set term [db_term $name]
        }
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend blocked [[$term getNet] getName]
        }
    }
    if {[llength $blocked] == 0} {
        error "eco: DRT-1231 names no pin whose net could be routed again: [join $access_lines {; }]"
    }
    set blocked [drop_wires [lsort -unique $blocked]]
    lappend rerouted {*}$blocked
    puts "eco: DRT-1231 on [join $blocked {, }], routing again"
    incr route_attempt
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing ([elapsed])"
if {$violations > 0} {
    write_db $result_dir/5_eco_failed.odb
    error "eco: detailed routing left $violations violations, see $reports/5_eco_drc.rpt"
}
check_antennas -report_file $reports/5_eco_antennas.txt
write_db $result_dir/5_eco.odb
puts "eco: wrote $result_dir/5_eco.odb"

# Extract as the routed stages are, then report the misses again
puts "eco: extracting 5_eco, log in $result_dir/logs/5_eco_extract.log"
file delete $result_dir/5_eco.spef
exec env STAGE=5_eco openroad -exit -no_init -threads $thread_count flow/extract.tcl >& $result_dir/logs/5_eco_extract.log
if {![file exists $result_dir/5_eco.spef]} {
    error "eco: extraction wrote no $result_dir/5_eco.spef, see $result_dir/logs/5_eco_extract.log"
}
set after [time_corners 5_eco after]
write_misses $reports/5_eco_after.txt "Misses of 5_eco after the ECO" $after
puts "eco: [llength $after] misses after the ECO, in $reports/5_eco_after.txt"

# Summary
set before_counts [miss_counts $before]
set after_counts [miss_counts $after]
set channel [open $reports/5_eco_summary.txt w]
puts $channel "ECO of 5_route into 5_eco, [llength $before] misses before and [llength $after] after, in [elapsed]"
puts $channel ""
puts $channel [format "%-6s %-6s %-12s %7s %7s" mode corner class before after]
dict for {key count} $before_counts {
    set after_count [dict get $after_counts $key]
    if {$count > 0 || $after_count > 0} {
        puts $channel [format "%-6s %-6s %-12s %7d %7d" {*}$key $count $after_count]
    }
}
puts $channel ""
puts $channel [join $changes_text "\n"]
puts $channel ""
puts $channel "cells against 5_route: [llength $added] added, [llength $resized] resized, [llength $removed] removed, $moved moved, $reconnected reconnected"
puts $channel "routing: [llength $rerouted] nets routed again, $violations violations"
foreach name [lsort $rerouted] {
    puts $channel "  $name"
}
close $channel
puts [read [open $reports/5_eco_summary.txt]]
