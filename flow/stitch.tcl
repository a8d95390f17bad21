# Scan chain stitching

# Return the scan flops that one clock captures, as odb instances
proc scan_flops_on_clock {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Return the flop whose D a synchronizer's first stage drives, through buffers and inverters
proc second_stage_of {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    error "stitch: no second stage found after [$first getName]"
}

# Return the name of the clock gate that clocks a flop, or an empty string for a flop on a free branch
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a snake, west to east over the upper half and back over the lower half,
# so that a chain starts and ends near the west edge. Each unit is a list of flops kept in order.
proc snake_order {units} {
    set located {}
    foreach unit $units {
        lappend located [list {*}[location_of [lindex $unit 0]] $unit]
    }
    set located [lsort -integer -index 1 -decreasing $located]
    set half [expr {([llength $located] + 1) / 2}]
    set upper [lsort -integer -index 0 [lrange $located 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 0 -decreasing [lrange $located $half end]]
    set ordered {}
    foreach entry [concat $upper $lower] {
        lappend ordered {*}[lindex $entry 2]
    }
    return $ordered
}

# Connect one chain from scan_in[index] through the flops to scan_out[index]
proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # Move the output port from its tie-low net onto the last flop
    set tie_net [$output getNet]
    $output disconnect
    $output connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        } else {
            # Rename a tie net that still has loads, because a net that keeps the port's
            # name is written out as the port's bit and gives it a second driver
            $tie_net rename "scan_tie_low_$index"
        }
    }
}

# Stitch the chains of every clock, keeping each synchronizer's stages next to each other
# so that a first stage drives nothing but its second stage
proc stitch_scan_chains {chains_by_clock first_stage_pattern} {
    set block [ord::get_db_block]
    set second_stages {}
    set pairs {}
    foreach inst [$block getInsts] {
        if {[string match $first_stage_pattern [$inst getName]]} {
            set second [second_stage_of $inst]
            dict set pairs [$inst getName] $second
            dict set second_stages [$second getName] 1
        }
    }
    puts "stitch: [dict size $pairs] synchronizer stage pairs kept together"

    set stitched 0
    dict for {clock chain_numbers} $chains_by_clock {
        # Keep the flops of each clock gate together, since links between gated branches of the tree
        # carry their skew and each needs hold buffers
        set gated {}
        set units {}
        foreach flop [scan_flops_on_clock $clock] {
            set name [$flop getName]
            if {[dict exists $second_stages $name]} {
                continue
            }
            set gate [clock_gate_of $flop]
            if {[dict exists $pairs $name]} {
                lappend units [list $flop [dict get $pairs $name]]
            } elseif {$gate ne ""} {
                dict lappend gated $gate [list $flop]
            } else {
                lappend units [list $flop]
            }
        }
        dict for {gate members} $gated {
            lappend units [snake_order $members]
        }
        if {[llength $units] == 0} {
            error "stitch: no scan flop on $clock"
        }
        puts "stitch: $clock, [dict size $gated] clock gates kept whole on their chains"

        # Split the clock's flops into bands from north to south of equal flop counts, one chain each
        set located {}
        set total 0
        foreach unit $units {
            lappend located [list [lindex [location_of [lindex $unit 0]] 1] $unit]
            incr total [llength $unit]
        }
        set located [lsort -integer -index 0 -decreasing $located]
        set count [llength $chain_numbers]
        set band 0
        set band_units {}
        set band_flops 0
        set taken 0
        foreach entry $located {
            set unit [lindex $entry 1]
            lappend band_units $unit
            incr band_flops [llength $unit]
            incr taken [llength $unit]
            if {$taken >= ($band + 1) * $total / $count || $taken == $total} {
                set flops [snake_order $band_units]
                set index [lindex $chain_numbers $band]
                connect_chain $index $flops
                incr stitched [llength $flops]
                puts "stitch: chain $index on $clock, [llength $flops] flops"
                incr band
                set band_units {}
                set band_flops 0
            }
        }
        if {$band != $count} {
            error "stitch: $clock filled $band of $count chains"
        }
    }

    # Check that every scan flop is on a chain
    set total_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr total_flops
        }
    }
    if {$stitched != $total_flops} {
        error "stitch: [expr {$total_flops - $stitched}] of $total_flops scan flops are on no chain"
    }
}
