# Timing ECO on the routed database

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_corners
read_stage $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_flow.sdc
set_layer_parasitics
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $layer_adjustment

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $dont_use

# Take sign-off's extracted parasitics if a run left them, else the flow's own
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design_name"}]
foreach corner {ss ff} {
    set spef [lindex [glob -nocomplain $signoff_dir/parasitics/[string toupper $corner]*.spef] 0]
    if {$spef eq ""} {
        set spef $result_dir/6_final.spef
    }
    if {![file exists $spef]} {
        error "eco: no parasitics for corner $corner"
    }
    puts "eco: corner $corner reads $spef"
    read_spef -corner $corner $spef
}

# Record the slack before the changes
proc slack_line {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    return [format "%-8s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %8.1f ps, TNS %10.1f ps" \
        $label $setup $setup_total $hold $hold_total]
}
set summary [list [slack_line before]]
puts [lindex $summary 0]

# Note every cell's master and place, to find the nets that the repairs touch
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, setup and hold
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# Delay each endpoint that is still short of hold with a buffer of its own
set hold_buffers 0
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $endpoint] \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
}
puts "eco: $hold_buffers hold buffers inserted by endpoint"

# Legalize only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Drop the wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $result_dir/reports/6_eco_congestion.rpt

# Route the touched nets, fill and connect the supplies
detailed_route -output_drc $result_dir/reports/6_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
lappend summary [slack_line after]
lappend summary "eco: $violations routing violations, $hold_buffers endpoint hold buffers, [dict size $touched] nets routed again"
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
puts "eco: wrote $result_dir/6_final.odb and $result_dir/6_final.def"

set channel [open $result_dir/reports/6_eco_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
if {$violations > 0} {
    error "eco: detailed routing left $violations violations, see $result_dir/reports/6_eco_drc.rpt"
}
