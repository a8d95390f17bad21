# Floorplan and scan checks

set settings_file [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]
source $settings_file
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$result_dir/4_place.odb"}]
puts "check_floorplan: $database with $settings_file"
if {![file exists $database]} {
    error "check_floorplan: $database is missing"
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core xMax] - [$core xMin])}]
set core_height [expr {double([$core yMax] - [$core yMin])}]

# Aspect ratio
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect / $aspect_ratio - 1) <= 0.01}] \
    "core [um $core_width] x [um $core_height] um, aspect [format %.4f $aspect] (target $aspect_ratio within 1%)"

# Starting utilization, from the cell area that the scan stage recorded, and after placement
set start_property [odb::dbDoubleProperty_find $block start_cell_area_um2]
if {$start_property eq "NULL"} {
    error "check_floorplan: the database holds no start_cell_area_um2 from the scan stage"
}
set start_cell_area [$start_property getValue]
set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [box_area [$inst getBBox]]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set core_area [box_area $core]
set start_utilization [expr {100 * ($start_cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100 * ($placed_area + $macro_area) / $core_area}]
set target [expr {100 * $target_utilization}]
set limit [expr {100 * $start_utilization_limit}]
result utilization [expr {$start_utilization >= $target - 1.0 && $start_utilization <= $limit}] \
    "starting [format %.2f $start_utilization]% (sized at $target%, from [expr {$target - 1.0}]% to $limit%), after placement [format %.2f $placed_utilization]%"

# Macros: count, orientation, keep-out inside the core, grid, overlaps
set halo [expr {round($macro_halo_um * $dbu)}]
set counts [dict create]
set macro_problems {}
set keepouts {}
foreach inst $macros {
    set name [$inst getName]
    dict incr counts [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_problems "$name is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_problems "$name is [$inst getPlacementStatus]"
    }
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lassign $keepout x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend macro_problems "$name with its keep-out leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % 54 != 0 || [$box yMin] % 270 != 0} {
        lappend macro_problems "$name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
    }
    foreach {other other_box} $keepouts {
        lassign $other_box ox0 oy0 ox1 oy1
        if {[$box xMin] < $ox1 - $halo && [$box xMax] > $ox0 + $halo && [$box yMin] < $oy1 - $halo && [$box yMax] > $oy0 + $halo} {
            lappend macro_problems "$name overlaps $other"
        }
    }
    lappend keepouts $name $keepout
}
foreach {master count} {fakeram7_256x34 8 fakeram7_64x28 4 fakeregfile_64x64 8} {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        lappend macro_problems "expected $count x $master"
    }
}
foreach master [dict keys $counts] {
    if {$master ni $macro_masters} {
        lappend macro_problems "unexpected macro $master"
    }
}
result macros [expr {[llength $macro_problems] == 0}] \
    "[llength $macros] macros, R0 or MY, keep-out $macro_halo_um um inside the core[expr {[llength $macro_problems] ? ": [join [lrange $macro_problems 0 9] {; }]" : ""}]"

# Keep-outs free of standard cells
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name keepout} $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders "[$inst getName] in the keep-out of $name"
        }
    }
}
result keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside macro keep-outs[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {; }]" : ""}]"

# Pins by edge and layer
proc expected_edge {name} {
    switch -glob -- $name {
        mask* { return east }
        pass_out_* { return south }
        pass_clk - pass_rst_n - pass_in_* { return north }
        core_clk - core_rst_n - ring_* - load_* - cmd_* - scan_* { return west }
    }
    return unknown
}
set edge_layers {west {M4 M6} east {M4 M6} north M7 south M7}
set band_height [expr {$core_height / 4}]
set pin_problems {}
set pin_count 0
set pass_x [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected [expected_edge $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend pin_problems "$name has no pin"
        continue
    }
    foreach bpin $bpins {
        incr pin_count
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } else {
            set edge inside
        }
        if {$edge ne $expected} {
            lappend pin_problems "$name is on the $edge edge, expected $expected"
        } elseif {[$layer getName] ni [dict get $edge_layers $edge]} {
            lappend pin_problems "$name is on [$layer getName], expected [dict get $edge_layers $edge]"
        }
        if {[regexp {^mask([0-3])_} $name -> lane]} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
            set band_top [expr {[$core yMax] - $lane * $band_height}]
            if {$centre > $band_top || $centre < $band_top - $band_height} {
                lappend pin_problems "$name lies outside lane $lane's band"
            }
        }
        if {[regexp {^pass_(in|out)_(data\[[0-9]+\]|valid)$} $name -> side bit]} {
            dict set pass_x $bit $side [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
dict for {bit sides} $pass_x {
    if {[dict size $sides] != 2 || [dict get $sides in] != [dict get $sides out]} {
        lappend pin_problems "pass_in_$bit is not straight above pass_out_$bit"
    }
}
result pins [expr {[llength $pin_problems] == 0}] \
    "$pin_count signal pins on their edges and layers[expr {[llength $pin_problems] ? ": [join [lrange $pin_problems 0 9] {; }]" : ""}]"

# Routing layers in the settings and the database
set top_signal [$tech findLayer $signal_layer_top]
set limit [$tech findLayer M7]
set layer_problems {}
if {$top_signal eq "NULL"} {
    lappend layer_problems "signal_layer_top $signal_layer_top is no layer"
} elseif {[$top_signal getRoutingLevel] > [$limit getRoutingLevel]} {
    lappend layer_problems "signal_layer_top is $signal_layer_top, above M7"
}
if {$supply_layer_top ne "M9"} {
    lappend layer_problems "supply_layer_top is $supply_layer_top, not M9"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
                lappend layer_problems "[$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
            lappend layer_problems "[$net getName] has wire on [$layer getName]"
            break
        }
    }
}
result layers [expr {[llength $layer_problems] == 0}] \
    "signals on $signal_layer_bottom to $signal_layer_top, supply up to $supply_layer_top, $routed routed nets checked[expr {[llength $layer_problems] ? ": [join [lrange $layer_problems 0 9] {; }]" : ""}]"

# Every flop a scan flop, with SE on scan_en
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set plain_flops {}
set scan_flops {}
set enable_problems {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain_flops "[$inst getName] ($master)"
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [driver_through_buffers $net] ne "scan_en"} {
            lappend enable_problems [$inst getName]
        }
    }
}
result scan_flops [expr {[llength $plain_flops] == 0 && [llength $enable_problems] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] SDFH flops, [llength $plain_flops] other flops, [llength $enable_problems] with SE off scan_en[expr {[llength $plain_flops] ? ": [join [lrange $plain_flops 0 4] {; }]" : ""}]"

# Scan chains from scan_in to scan_out, through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
set chain_problems {}
set chain_of [dict create]
set chained 0
set chain_lengths {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set expected_clock ""
    dict for {clock numbers} $scan_chains {
        if {$index in $numbers} {
            set expected_clock $clock
        }
    }
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended ""
    while {$length <= [llength $scan_flops]} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *BTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
                set ended [$load getName]
            } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$ended ne "" || $next eq ""} {
            break
        }
        incr length
        dict set chain_of [$next getName] $index
        if {[clock_port_of $next] ne $expected_clock} {
            lappend chain_problems "[$next getName] on chain $index is not on $expected_clock"
        }
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$ended eq ""} {
        lappend chain_problems "chain $index does not reach scan_out\[$index\] after $length flops"
    } elseif {$length == 0} {
        lappend chain_problems "chain $index holds no flop"
    } elseif {[string match $sync_first_stage_pattern [$last getName]]} {
        lappend chain_problems "chain $index ends on a synchronizer's first stage"
    }
    incr chained $length
    lappend chain_lengths $length
}
if {$chained != [llength $scan_flops]} {
    lappend chain_problems "[expr {[llength $scan_flops] - $chained}] of [llength $scan_flops] scan flops are on no chain"
}
result chains [expr {[llength $chain_problems] == 0}] \
    "$scan_chain_count chains of [join $chain_lengths {, }] flops[expr {[llength $chain_problems] ? ": [join [lrange $chain_problems 0 9] {; }]" : ""}]"

# Spare groups: mix, ties, hold, flops on scan_en, a chain and a clock, and reach
source flow/pass_bands.tcl
set bands {}
foreach edge {north south} {
    set rows [edge_rows $edge $pass_band_rows]
    set low [expr {min([lindex $rows 0 0], [lindex $rows end 0])}]
    set high [expr {max([lindex $rows 0 0], [lindex $rows end 0]) + [[[lindex $rows 0 1] getSite] getHeight]}]
    lappend bands [list $low $high]
}
set expected_mix [dict create $spare_tie 1]
foreach {kind master count} $spare_gates {
    dict incr expected_mix $master $count
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}
set spare_problems {}
set spare_cells 0
set group_centres {}
set ring_groups {}
dict for {number members} $groups {
    incr spare_cells [llength $members]
    set mix [dict create]
    set flops {}
    set tie_net ""
    set x_sum 0
    set y_sum 0
    set extent {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[llength $extent] == 0} {
            set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $extent x0 y0 x1 y1
        set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend spare_problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        foreach band $bands {
            if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
                lappend spare_problems "[$inst getName] lies in a pass-through band"
            }
        }
        if {[string match SDFH* $master]} {
            lappend flops $inst
            continue
        }
        dict incr mix $master
        if {![$inst isDoNotTouch]} {
            lappend spare_problems "[$inst getName] is not dont_touch"
        }
        if {$master eq $spare_tie} {
            set tie_net [[$inst findITerm L] getNet]
        }
    }
    if {[lsort -stride 2 $mix] ne [lsort -stride 2 $expected_mix]} {
        lappend spare_problems "group $number holds [lsort -stride 2 $mix], expected [lsort -stride 2 $expected_mix]"
    }
    if {[llength $flops] != 1} {
        lappend spare_problems "group $number holds [llength $flops] scan flops, expected 1"
    }
    lassign $extent x0 y0 x1 y1
    if {$x1 - $x0 > 5 * $dbu || $y1 - $y0 > 5 * $dbu} {
        lappend spare_problems "group $number spreads over [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um, more than 5 um"
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
        lappend spare_problems "group $number has no driven tie"
        continue
    }

    # Every gate input on the tie, every gate output open
    foreach inst $members {
        if {$inst in $flops || [[$inst getMaster] getName] eq $spare_tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $tie_net} {
                lappend spare_problems "[$inst getName]/[[$iterm getMTerm] getName] is not on the tie"
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend spare_problems "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
            }
        }
    }

    # The flop on its tie, scan_en, a chain and a clock port
    foreach flop $flops {
        set name [$flop getName]
        if {[[$flop findITerm D] getNet] ne $tie_net} {
            lappend spare_problems "$name/D is not on the tie"
        }
        set enable [[$flop findITerm SE] getNet]
        if {$enable eq "NULL" || [driver_through_buffers $enable] ne "scan_en"} {
            lappend spare_problems "$name/SE is not on scan_en"
        }
        if {![dict exists $chain_of $name]} {
            lappend spare_problems "$name is on no chain"
        }
        set clock [clock_port_of $flop]
        if {$clock eq "ring_clk"} {
            lappend ring_groups $number
            set ring_centre [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
        } elseif {$clock eq "core_clk"} {
            lappend group_centres [list [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
        } else {
            lappend spare_problems "$name is clocked from '$clock', not core_clk or ring_clk"
        }
    }
}
if {[llength $ring_groups] != 1} {
    lappend spare_problems "[llength $ring_groups] groups on ring_clk, expected 1"
} else {
    set far_ring 0
    foreach flop $scan_flops {
        if {[string match "$spare_ring_instance.*" [$flop getName]]} {
            set box [$flop getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [lindex $ring_centre 0], ([$box yMin] + [$box yMax]) / 2.0 - [lindex $ring_centre 1])}]
            if {$distance > $spare_reach_um * $dbu} {
                incr far_ring
            }
        }
    }
    if {$far_ring > 0} {
        lappend spare_problems "$far_ring flops of $spare_ring_instance lie beyond $spare_reach_um um of the ring group"
    }
}
set cell_total 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr cell_total
    }
}
set spare_share [expr {$cell_total ? 100.0 * $spare_cells / $cell_total : 100.0}]
if {$spare_share >= 1.0} {
    lappend spare_problems [format "spare cells are %.2f%% of the cells, not under 1%%" $spare_share]
}

# Every functional core_clk flop within reach of a core_clk group
set reach [expr {$spare_reach_um * $dbu}]
set worst 0.0
set far_flops 0
set functional 0
foreach flop $scan_flops {
    if {[string match spare_* [$flop getName]] || [clock_port_of $flop] ne "core_clk"} {
        continue
    }
    incr functional
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $group_centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        incr far_flops
        if {$far_flops <= 3} {
            lappend spare_problems "[$flop getName] at ([um $x], [um $y]) has no group within $spare_reach_um um"
        }
    } else {
        set worst [expr {max($worst, $nearest)}]
    }
}
if {$far_flops > 3} {
    lappend spare_problems "[expr {$far_flops - 3}] more core_clk flops have no group within $spare_reach_um um"
}
if {$functional == 0} {
    lappend spare_problems "no functional core_clk flop found"
}
result spares [expr {[llength $spare_problems] == 0 && [dict size $groups] > 0}] \
    "[dict size $groups] groups, $spare_cells cells ([format %.2f $spare_share]% of $cell_total), $functional core_clk flops at most [um $worst] um from a group[expr {[llength $spare_problems] ? ": [join [lrange $spare_problems 0 9] {; }]" : ""}]"

# Taps within reach of every cell along both of its wells
set tap_reach [expr {round(30.0 * $dbu)}]
set row_height 270
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [expr {([$box yMin] - [$core yMin]) / $row_height}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
foreach row [dict keys $taps_by_row] {
    dict set taps_by_row $row [lsort -integer [dict get $taps_by_row $row]]
}
proc tap_near {row x} {
    global taps_by_row tap_reach
    if {![dict exists $taps_by_row $row]} {
        return 0
    }
    set taps [dict get $taps_by_row $row]
    set index [lsearch -integer -sorted -bisect $taps $x]
    foreach candidate [list $index [expr {$index + 1}]] {
        if {$candidate >= 0 && $candidate < [llength $taps] && abs([lindex $taps $candidate] - $x) <= $tap_reach} {
            return 1
        }
    }
    return 0
}
set far_cells {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![tap_near $row $x] && !([tap_near [expr {$row - 1}] $x] && [tap_near [expr {$row + 1}] $x])} {
        lappend far_cells "[$inst getName] at ([um $x], [um [$box yMin]])"
    }
}
result taps [expr {[llength $far_cells] == 0}] \
    "[dict size $taps_by_row] rows with taps, [llength $far_cells] of $cell_count cells beyond 30 um of a tap[expr {[llength $far_cells] ? ": [join [lrange $far_cells 0 4] {; }]" : ""}]"

if {$failures > 0} {
    puts "check_floorplan: FAILED, $failures checks"
    exit 1
}
puts "check_floorplan: all checks passed"
