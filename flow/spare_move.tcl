# Spare group move

# Move spare group N whole to the free place nearest a point, keeping its cells' offsets, and fix it
# there. Only fixed cells block it, so that later legalization moves the placed ones out of its way.
proc move_spare_group {number x y band_rows} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "spare_${number}_*" [$inst getName]]} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        error "move_spare_group: no group $number"
    }

    # Take the group's box and each cell's offset from its lower-left corner
    set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
    set cells {}
    set x1 $x0
    set y1 $y0
    foreach inst $members {
        set box [$inst getBBox]
        lappend cells [list $inst [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - [$box xMin]}]]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]

    # Collect the row segments and the spans of the other fixed cells, by row
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[[lindex [$block getRows] 0] getBBox] xMin]
    set blocked [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $inst in $members} {
            continue
        }
        set box [$inst getBBox]
        for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
            dict lappend blocked $row_y [list [$box xMin] [$box xMax]]
        }
    }

    # Try corners on the site and row grid, nearest the point first
    set best ""
    set dbu [$block getDbUnitsPerMicron]
    set search [expr {30 * $dbu}]
    set base_x [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
    set rows [lsort -integer [dict keys $segments]]
    foreach bottom $rows {
        if {abs($bottom + $height / 2 - $y) > $search || [lindex $rows end] < $bottom + $height - $row_height} {
            continue
        }
        set row_cost [expr {abs($bottom + $height / 2 - $y)}]
        if {$best ne "" && $row_cost >= [lindex $best 0]} {
            continue
        }
        set in_band 0
        for {set row_y $bottom} {$row_y < $bottom + $height} {incr row_y $row_height} {
            if {$row_y in $band_rows} {
                set in_band 1
            }
        }
        if {$in_band} {
            continue
        }
        for {set step 0} {$step * $site <= $search} {incr step} {
            foreach left [list [expr {$base_x - $step * $site}] [expr {$base_x + $step * $site}]] {
                set cost [expr {$row_cost + abs($left + $width / 2 - $x)}]
                if {$best ne "" && $cost >= [lindex $best 0]} {
                    continue
                }
                set clear 1
                foreach cell $cells {
                    lassign $cell inst dx dy cell_width
                    set cell_x [expr {$left + $dx}]
                    set cell_y [expr {$bottom + $dy}]
                    set inside 0
                    if {[dict exists $segments $cell_y]} {
                        foreach segment [dict get $segments $cell_y] {
                            if {$cell_x >= [lindex $segment 0] && $cell_x + $cell_width <= [lindex $segment 1]} {
                                set inside 1
                            }
                        }
                    }
                    if {!$inside} {
                        set clear 0
                        break
                    }
                    if {[dict exists $blocked $cell_y]} {
                        foreach span [dict get $blocked $cell_y] {
                            if {$cell_x < [lindex $span 1] && $cell_x + $cell_width > [lindex $span 0]} {
                                set clear 0
                                break
                            }
                        }
                    }
                    if {!$clear} {
                        break
                    }
                }
                if {$clear} {
                    set best [list $cost $left $bottom]
                }
            }
        }
    }
    if {$best eq ""} {
        error "move_spare_group: no room for group $number within 30 um of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
    }

    # Move the cells, each in its new row's orientation. A fixed or dont_touch cell cannot be moved
    # (ODB-0360), so release each cell for the move and fix and hold it again.
    lassign $best cost left bottom
    foreach cell $cells {
        lassign $cell inst dx dy cell_width
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        set cell_y [expr {$bottom + $dy}]
        foreach segment [dict get $segments $cell_y] {
            if {$left + $dx >= [lindex $segment 0] && $left + $dx + $cell_width <= [lindex $segment 1]} {
                $inst setOrient [lindex $segment 2]
            }
        }
        $inst setLocation [expr {$left + $dx}] $cell_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch $held
    }
    return [list [expr {$left + $width / 2}] [expr {$bottom + $height / 2}]]
}
