# Functional ECO on the 1.0 final database

package require json
source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set base_dir $::env(BASE_DIR)
set changes_file $::env(CHANGES)
set stage_start [clock seconds]
set reports $result_dir/reports
file mkdir $reports
file delete $result_dir/5_eco.odb

proc elapsed {} {
    global stage_start
    return "[expr {[clock seconds] - $stage_start}] s"
}

# Return a name as the database stores it, with brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Load the released database with both corners
read_platform_lefs
read_corners
read_stage $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics
suppress_message STA 1010
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $layer_adjustment
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch
set channel [open $changes_file]
set changes [json::json2dict [read $channel]]
close $channel
set patch_cells [dict get $changes cells]
set patch_points [dict get $changes changed]
puts "eco: [llength $patch_points] changed points, [llength $patch_cells] cells to copy"

# Remove the fill, which the final stage puts back around the new cells
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: removed $fill_removed fill cells"

# Note every start cell with its place and status
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Return the start netlist's terminal for a leaf name (INSTANCE/PIN or a port)
proc leaf_net {leaf} {
    global block
    if {[string first / $leaf] < 0} {
        set bterm [$block findBTerm [db_name $leaf]]
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm $leaf]
        }
        if {$bterm eq "NULL"} {
            error "eco: no port $leaf in the start database"
        }

        # Take an input port's signal after its port buffer, as the logic of 1.0 does
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                return [[$inst findITerm Y] getNet]
            }
        }
        error "eco: input port $leaf has no port buffer in the start database"
    }
    set slash [string last / $leaf]
    set inst_name [string range $leaf 0 [expr {$slash - 1}]]
    set pin_name [string range $leaf [expr {$slash + 1}] end]
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name in the start database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin_name on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_leaf_[$inst getId]_$pin_name]
        $iterm connect $net
        puts "eco: $leaf had no net, connected to [$net getName]"
    }
    return $net
}

# Return the net for a patch connection, creating new nets and tie cells as needed
set new_nets {}
set new_cells {}
set tie_count 0
proc patch_net {connection} {
    global block db new_nets new_cells tie_count
    if {[dict exists $connection leaf]} {
        return [leaf_net [dict get $connection leaf]]
    }
    if {[dict exists $connection net]} {
        set name [dict get $connection net]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            dict set new_nets $name 1
        }
        return $net
    }
    set value [dict get $connection const]
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set inst [odb::dbInst_create $block $master eco_tie_$tie_count]
    set net [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    dict set new_cells [$inst getName] 1
    dict set new_nets [$net getName] 1
    incr tie_count
    return $net
}

# Create the cones' cells
foreach cell $patch_cells {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict set new_cells [$inst getName] 1
    dict for {pin connection} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: no pin $pin on [dict get $cell master]"
        }
        $iterm connect [patch_net $connection]
    }
}

# Move each changed flop input onto its new cone, keeping the old nets for the sweep
set old_nets {}
set patched_flops {}
foreach point $patch_points {
    set name [dict get $point point]
    set slash [string last / $name]
    set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        error "eco: no cell for $name in the start database"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $point net]]
    lappend old_nets $old_net
    lappend patched_flops $inst
    puts "eco: $name from [$old_net getName] to [[$iterm getNet] getName]"
}

# Sweep the logic that drives nothing any more
set removed_cells {}
set removed_nets 0
set pending $old_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[odb::dbNet_getValidNet $block [$net getId]] eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [dict exists $new_cells [$inst getName]]} {
            continue
        }
        set other_loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr other_loads
            }
        }
        if {$other_loads > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
                lappend pending $input_net
            }
        }
        lappend removed_cells [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "eco: [dict size $new_cells] cells added, [llength $removed_cells] removed with $removed_nets nets ([elapsed])"

# Place each new cell at the mean of the placed cells that its nets reach, nearest first
proc net_centre {net skip} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        incr count
    }
    return [list $x $y $count]
}
set unplaced [dict keys $new_cells]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set placed_now {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            lassign [net_centre $net $inst] net_x net_y net_count
            if {$net_count > 0} {
                set x [expr {$x + $net_x / $net_count}]
                set y [expr {$y + $net_y / $net_count}]
                incr count
            }
        }
        if {$count > 0} {
            lappend placed_now [list $inst [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    if {[llength $placed_now] == 0} {
        error "eco: [llength $unplaced] new cells reach no placed cell"
    }
    foreach entry $placed_now {
        lassign $entry inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set unplaced [lsearch -all -inline -not -exact $unplaced [$inst getName]]
    }
}
if {[llength $unplaced] > 0} {
    error "eco: could not place [llength $unplaced] new cells"
}

# Legalize the new cells alone, with every start cell locked
proc legalize_new {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
global_connect
legalize_new
puts "eco: new cells legalized ([elapsed])"

# Repair slew and capacitance on the new nets alone, holding every start cell
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
        } else {
            $inst setDoNotTouch 1
        }
    }
}
set repair_nets [dict create]
foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repair_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $repair_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach object $held {
    $object setDoNotTouch 1
}
legalize_new
check_placement -verbose
global_connect
puts "eco: [dict size $new_cells] cells added after repair ([elapsed])"

# Check that no start cell moved or changed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            lappend moved $name
        }
    }
}
if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved or changed: [lrange $moved 0 20]"
}

# Route the touched nets again
set touched {}
foreach name [dict keys $new_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach inst $patched_flops {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
            dict set touched [$net getName] 1
        }
    }
}
proc drop_wires {net_names} {
    global block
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
puts "eco: [llength $rerouted] nets to route ([elapsed])"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# Route in detail, and route again the nets of pins that lose their access (DRT-1231)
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
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend blocked [[$term getNet] getName]
        }
    }
    if {[llength $blocked] == 0} {
        error "eco: DRT-1231 names no pin whose net could be routed again: [join $access_lines {; }]"
    }
    lappend rerouted {*}[drop_wires [lsort -unique $blocked]]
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

# Summary
set channel [open $reports/5_eco_summary.txt w]
puts $channel "Functional ECO of $base_dir/6_final.odb into $result_dir/5_eco.odb in [elapsed]"
puts $channel "changed points: [llength $patch_points]"
foreach point $patch_points {
    puts $channel "  [dict get $point point]"
}
puts $channel "cells added: [dict size $new_cells] ([llength $patch_cells] copied from the patched netlist, $tie_count tie cells, the rest repair buffers)"
puts $channel "cells removed: [llength $removed_cells]"
foreach entry [lsort -index 0 $removed_cells] {
    puts $channel "  [lindex $entry 0] [lindex $entry 1]"
}
puts $channel "fill cells removed for the final stage to put back: $fill_removed"
puts $channel "nets routed again: [llength [lsort -unique $rerouted]], violations: $violations"
close $channel
puts "eco: wrote $result_dir/5_eco.odb"
