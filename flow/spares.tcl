# Spare cells

source flow/settings.tcl
source flow/load.tcl
source flow/pass_bands.tcl
set_thread_count $thread_count

read_platform_lefs
read_stage $result_dir/3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$bterm getNet]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: $name is not in the LEFs"
    }
    return $master
}

set scan_enable [port_net scan_en]
set clock_nets [dict create core [port_net core_clk] ring [port_net ring_clk]]

# List the cells of one group as name and master
set group_cells [list flop [find_master $spare_flop] tie [find_master $spare_tie]]
foreach {kind master_name count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
        lappend group_cells [expr {$count > 1 ? "$kind$k" : $kind}] [find_master $master_name]
    }
}

# Split the group over three rows of about equal width, widest cells first, so that it fits the
# channels between the bank pairs
set sized {}
foreach {name master} $group_cells {
    lappend sized [list $name $master [$master getWidth]]
}
set group_rows 3
set row_cells [lrepeat $group_rows {}]
set row_widths [lrepeat $group_rows 0]
foreach entry [lsort -integer -decreasing -index 2 $sized] {
    set side [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lset row_cells $side end+1 [lrange $entry 0 1]
    lset row_widths $side [expr {[lindex $row_widths $side] + [lindex $entry 2]}]
}
puts "spares: [expr {[llength $group_cells] / 2}] cells a group in rows of [join [lmap width $row_widths {format %.3f [expr {$width / double($dbu)}]}] {, }] um"

# Keep out of the pass-through bands, whose rows place.tcl fills with the two register stages
set band_spans {}
foreach edge {north south} {
    set rows [edge_rows $edge $pass_band_rows]
    set bottom [lindex $rows 0 0]
    set top [lindex $rows end 0]
    set height [[[lindex $rows 0 1] getSite] getHeight]
    lappend band_spans [list [expr {min($bottom, $top)}] [expr {max($bottom, $top) + $height}]]
}

proc in_band {y_low y_high} {
    global band_spans
    foreach span $band_spans {
        if {$y_low < [lindex $span 1] && $y_high > [lindex $span 0]} {
            return 1
        }
    }
    return 0
}

# Collect the row segments by their bottom y, and the placed cells (taps so far) that block each
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

# Return the site-aligned x nearest to a target at which a width fits in a row segment clear of
# every blocked span, or an empty string
proc free_x {row target width} {
    global blocked
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
    set candidates [list $target [$box xMin] [expr {[$box xMax] - $width}]]
    foreach span $spans {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best ""
    foreach x $candidates {
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set clear 1
        foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
            set best $x
        }
    }
    return $best
}

# Return the best place for a group near a point within a box, as a row and an x for each of the
# group's rows from the bottom, or an empty list. The rows may be apart by little more than a tap.
proc group_place {x y box} {
    global segments row_widths row_height group_rows dbu
    lassign $box x_low y_low x_high y_high
    set best {}
    set best_cost ""
    dict for {row_y rows} $segments {
        set top [expr {$row_y + $group_rows * $row_height}]
        if {$row_y < $y_low || $top > $y_high || [in_band $row_y $top]} {
            continue
        }
        set place {}
        set cost [expr {$group_rows * abs(($row_y + $top) / 2 - $y)}]
        set centres {}
        for {set side 0} {$side < $group_rows} {incr side} {
            set side_y [expr {$row_y + $side * $row_height}]
            if {![dict exists $segments $side_y]} {
                break
            }
            set width [lindex $row_widths $side]
            set chosen {}
            foreach row [dict get $segments $side_y] {
                set row_x [free_x $row [expr {$x - $width / 2}] $width]
                if {$row_x eq ""} {
                    continue
                }
                set centre [expr {$row_x + $width / 2}]
                if {$centre < $x_low || $centre > $x_high} {
                    continue
                }
                if {[llength $chosen] == 0 || abs($centre - $x) < abs([lindex $chosen 2] - $x)} {
                    set chosen [list $row $row_x $centre]
                }
            }
            if {[llength $chosen] == 0} {
                break
            }
            lappend place {*}[lrange $chosen 0 1]
            lappend centres [lindex $chosen 2]
            set cost [expr {$cost + abs([lindex $chosen 2] - $x)}]
        }
        if {[llength $centres] < $group_rows} {
            continue
        }
        if {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres] > 2 * $dbu} {
            continue
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $place
        }
    }
    return $best
}

# Create one group at its place, fixed, with its inputs on its tie and its flop on a clock
proc build_group {number place clock} {
    global block group_cells row_cells scan_enable clock_nets blocked held
    set insts [dict create]
    foreach {name master} $group_cells {
        dict set insts $name [odb::dbInst_create $block $master "spare_${number}_$name"]
    }
    set side 0
    foreach {row x} $place {
        set y [[$row getBBox] yMin]
        foreach entry [lindex $row_cells $side] {
            set inst [dict get $insts [lindex $entry 0]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set width [[$inst getMaster] getWidth]
            dict lappend blocked $y [list $x [expr {$x + $width}]]
            incr x $width
        }
        incr side
    }

    # Tie the gate inputs and the flop's D
    set tie_net [odb::dbNet_create $block "spare_${number}_low"]
    [[dict get $insts tie] findITerm L] connect $tie_net
    dict for {name inst} $insts {
        if {$name eq "flop"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend held $inst
    }

    # Leave the flop free for the tree builder, with D and, until stitching, SI on the tie. Give QN
    # a net, since the stitcher carries the chain on from the flop's QN net.
    set flop [dict get $insts flop]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SI] connect $tie_net
    [$flop findITerm QN] connect [odb::dbNet_create $block "spare_${number}_scan"]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    return $insts
}

# Return the centre of a planned group
proc place_centre {place} {
    global row_widths row_height group_rows
    set x_sum 0
    set side 0
    foreach {row x} $place {
        incr x_sum [expr {$x + [lindex $row_widths $side] / 2}]
        incr side
    }
    set bottom [[[lindex $place 0] getBBox] yMin]
    return [list [expr {$x_sum / $group_rows}] [expr {$bottom + $group_rows * $row_height / 2}]]
}

proc group_centre {insts} {
    set x_sum 0
    set y_sum 0
    dict for {name inst} $insts {
        set box [$inst getBBox]
        incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x_sum / [dict size $insts]}] [expr {$y_sum / [dict size $insts]}]]
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# Divide the core into equal tiles of at most the tile size
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set tile_limit [expr {round($spare_tile_um * $dbu)}]
set columns [expr {($core_width + $tile_limit - 1) / $tile_limit}]
set tile_rows [expr {($core_height + $tile_limit - 1) / $tile_limit}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]
puts "spares: $columns x $tile_rows tiles of [um $tile_width] x [um $tile_height] um"

# Plan a group at the free place nearest each tile's centre, and measure the tile's rows
set plans {}
for {set tile_row [expr {$tile_rows - 1}]} {$tile_row >= 0} {incr tile_row -1} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_low [expr {[$core xMin] + $column * $tile_width}]
        set y_low [expr {[$core yMin] + $tile_row * $tile_height}]
        set x_high [expr {$x_low + $tile_width}]
        set y_high [expr {$y_low + $tile_height}]
        set row_area 0.0
        set points {}
        dict for {row_y rows} $segments {
            if {$row_y < $y_low || $row_y >= $y_high} {
                continue
            }
            foreach row $rows {
                set box [$row getBBox]
                set from [expr {max($x_low, [$box xMin])}]
                set to [expr {min($x_high, [$box xMax])}]
                if {$to <= $from} {
                    continue
                }
                set row_area [expr {$row_area + double($to - $from) * $row_height}]
                for {set x $from} {$x < $to} {incr x $dbu} {
                    lappend points [list $x [expr {$row_y + $row_height / 2}]]
                }
                lappend points [list $to [expr {$row_y + $row_height / 2}]]
            }
        }
        set share [expr {$row_area / (double($tile_width) * $tile_height)}]
        set place [group_place [expr {$x_low + $tile_width / 2}] [expr {$y_low + $tile_height / 2}] \
            [list $x_low $y_low $x_high $y_high]]
        lappend plans [list [llength $plans] $share $place $points $x_low $y_low]
    }
}

# Keep a tile's group unless the groups of tiles with more rows already reach all of its rows
set reach [expr {round($spare_reach_um * $dbu)}]
set kept {}
set centres {}
foreach plan [lsort -real -decreasing -index 1 $plans] {
    lassign $plan index share place points x_low y_low
    set covered 1
    foreach point $points {
        set near 0
        foreach centre $centres {
            if {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            set covered 0
            break
        }
    }
    set where "tile at ([um $x_low], [um $y_low]) with [format %.0f [expr {100 * $share}]]% rows"
    if {$covered} {
        puts "spares: $where is reached from its neighbours' groups"
    } elseif {[llength $place] == 0} {
        error "spares: $where has no room for a group and is not reached from its neighbours"
    } else {
        lappend kept $index
        lappend centres [place_centre $place]
    }
}

# Create the kept groups, north-west first
set held {}
set number 0
foreach plan $plans {
    lassign $plan index share place points x_low y_low
    if {$index ni $kept} {
        continue
    }
    incr number
    lassign [group_centre [build_group $number $place core]] x y
    puts "spares: group $number on core_clk at ([um $x], [um $y]), [um [expr {abs($x - $x_low - $tile_width / 2) + abs($y - $y_low - $tile_height / 2)}]] um from its tile's centre"
}

# Start the ring group at the pins of the ports that reach the ring node's cells, which have no place
# yet. Placement moves it beside the ring node after global placement. Leave out scan_en, which
# reaches every flop.
set pin_x 0
set pin_y 0
set pin_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq $scan_enable || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match "$spare_ring_instance.*" [[$iterm getInst] getName]]} {
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            incr pin_count
            break
        }
    }
}
if {$pin_count == 0} {
    error "spares: no port reaches $spare_ring_instance"
}
set ring_x [expr {max([$core xMin], min([$core xMax], $pin_x / $pin_count))}]
set ring_y [expr {$pin_y / $pin_count}]
set place [group_place $ring_x $ring_y [list [expr {$ring_x - $reach}] [expr {$ring_y - $reach}] \
    [expr {$ring_x + $reach}] [expr {$ring_y + $reach}]]]
if {[llength $place] == 0} {
    error "spares: no room for the ring group within $spare_reach_um um of ([um $ring_x], [um $ring_y])"
}
incr number
lassign [group_centre [build_group $number $place ring]] x y
puts "spares: group $number on ring_clk at ([um $x], [um $y]) for now, beside the $pin_count ports of $spare_ring_instance at ([um $ring_x], [um $ring_y])"

set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr cell_count
    }
}
set spare_count [expr {$number * [llength $group_cells] / 2}]
puts [format "spares: %d groups, %d spare cells beside %d function cells (%.2f%%)" \
    $number $spare_count [expr {$cell_count - $spare_count}] [expr {100.0 * $spare_count / $cell_count}]]

# Hold the gates and ties against repair. Connect the supplies first, because global_connect
# skips a dont_touch cell.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

write_db $result_dir/3_spares.odb
puts "spares: wrote $result_dir/3_spares.odb"
