# Pass-through bands

# Return the x centre of a port's pin
proc pin_centre_x {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "pin_centre_x: no port $port_name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Return the first rows that span the core along the north or south edge, nearest the edge first,
# each as a list of its bottom y and the row
proc edge_rows {edge count} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < ([$core xMax] - [$core xMin]) / 2} {
            continue
        }
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 [expr {$edge eq "north" ? "-decreasing" : "-increasing"}] $rows]
    return [lrange $rows 0 [expr {$count - 1}]]
}

# Place one pass-through stage in rows along the north or south core edge, each register under or over
# its own pin and each clock gate at the middle of its slice, and fix the cells for global placement.
# The rows next to the edge are left free for the port buffers.
proc place_pass_band {edge rows free_rows register valid_register valid_port port_format gate} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # Collect the cells with the x that each should centre on
    set cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "g_slice\\\[(\\d+)\\\]\\.$register\\\[(\\d+)\\\]_reg\$" $name -> slice bit]} {
            lappend cells [list [pin_centre_x [format $port_format [expr {64 * $slice + $bit}]]] $inst]
        } elseif {[regexp "g_slice\\\[(\\d+)\\\]\\.$gate\\." $name -> slice]} {
            set left [pin_centre_x [format $port_format [expr {64 * $slice}]]]
            set right [pin_centre_x [format $port_format [expr {64 * $slice + 63}]]]
            lappend cells [list [expr {($left + $right) / 2}] $inst]
        } elseif {$name eq "u_pass_pipe.${valid_register}_reg"} {
            lappend cells [list [pin_centre_x $valid_port] $inst]
        }
    }
    if {[llength $cells] != 521} {
        error "place_pass_band: found [llength $cells] cells for the $edge band, not 521"
    }
    set cells [lsort -integer -index 0 $cells]

    # Take the band's rows, nearest the edge first, and the fixed cells in each
    set band_rows [lrange [edge_rows $edge $rows] $free_rows end]
    set used_rows [llength $band_rows]

    # Deal the cells to the rows in turn and pack each row from the west, never left of a cell's target
    set placed 0
    set worst 0
    for {set index 0} {$index < $used_rows} {incr index} {
        lassign [lindex $band_rows $index] y row
        set site_width [[$row getSite] getWidth]
        set origin_x [[$row getBBox] xMin]
        set row_box [$row getBBox]
        set blocked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
                continue
            }
            set box [$inst getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                lappend blocked [list [$box xMin] [$box xMax]]
            }
        }
        set blocked [lsort -integer -index 0 $blocked]
        set next_x $origin_x
        for {set k $index} {$k < [llength $cells]} {incr k $used_rows} {
            lassign [lindex $cells $k] target inst
            set width [[$inst getMaster] getWidth]
            set x [expr {max($next_x, $target - $width / 2)}]
            set x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            foreach span $blocked {
                lassign $span low high
                if {$x < $high && $x + $width > $low} {
                    # Slide left of a fixed cell where there is room, else right of it
                    set left_x [expr {$origin_x + (($low - $width - $origin_x) / $site_width) * $site_width}]
                    if {$left_x >= $next_x} {
                        set x $left_x
                    } else {
                        set x [expr {$origin_x + (($high - $origin_x + $site_width - 1) / $site_width) * $site_width}]
                    }
                }
            }
            if {$x + $width > [$row_box xMax]} {
                error "place_pass_band: the $edge band is full at [$inst getName]"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set next_x [expr {$x + $width}]
            set worst [expr {max($worst, abs($x + $width / 2 - $target))}]
            incr placed
        }
    }
    puts [format "pass band: %d cells in %d rows along the %s edge, worst %.1f um from the target" \
        $placed $used_rows $edge [expr {$worst / 1000.0}]]
    return [lmap entry $cells {lindex $entry 1}]
}

# Release the band's cells after global placement, so that later legalization may move them
proc release_pass_band {cells} {
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
}

# Report how far each band's registers sit from their own pins
proc report_pass_band_offsets {stage port_format} {
    set block [ord::get_db_block]
    set worst 0
    set total 0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "g_slice\\\[(\\d+)\\\]\\.$stage\\\[(\\d+)\\\]_reg\$" $name -> slice bit]} {
            continue
        }
        set port [$block findBTerm [format $port_format [expr {64 * $slice + $bit}]]]
        set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set worst [expr {max($worst, $offset)}]
        set total [expr {$total + $offset}]
        incr count
    }
    if {$count != 512} {
        error "report_pass_band_offsets: found $count registers of $stage, not 512"
    }
    puts [format "pass band: %s registers, mean %.1f um and worst %.1f um from their pins" \
        $stage [expr {$total / $count}] $worst]
}
