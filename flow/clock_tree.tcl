# Clock tree procedures

# Disconnect every SRAM clock pin, and return {instance {pin ...} net} for each macro
proc detach_macro_clocks {} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        set net_name ""
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            set net_name [[$iterm getNet] getName]
            $iterm disconnect
            lappend pins [get_property $pin lib_pin_name]
        }
        if {[llength $pins] == 0} {
            error "detach_macro_clocks: [$inst getName] has no clock pin"
        }
        lappend detached [list [$inst getName] $pins $net_name]
    }
    return $detached
}

# Return the buffers of the tree below a net whose output drives flops. Buffers that drive only clock
# gates are left out, since the tree clocks the gates early.
proc leaf_buffers {net_name} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $net_name]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            # Skip the dummy loads, whose output is open
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set has_sink 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                    set has_sink 1
                }
            }
            if {$has_sink} {
                lappend leaves $inst
            }
            lappend nets $output
        }
    }
    return $leaves
}

# Give each detached SRAM a buffer of its own at the level of the leaf buffers, on the net that drives
# the leaf buffer nearest its clock pin, so that it is clocked with the flops around it
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves_by_net {}
    foreach entry $detached {
        lassign $entry inst_name pins net_name
        if {![dict exists $leaves_by_net $net_name]} {
            dict set leaves_by_net $net_name [leaf_buffers $net_name]
        }
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm [lindex $pins 0]]
        lassign [$iterm getAvgXY] found pin_x pin_y

        # Find the nearest leaf buffer
        set nearest ""
        set best_distance 0
        foreach leaf [dict get $leaves_by_net $net_name] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $best_distance} {
                set nearest $leaf
                set best_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "attach_macro_clocks: no leaf buffer below $net_name"
        }

        # Join the pins to the leaf's input net, then buffer them off it
        foreach term [$nearest getITerms] {
            if {[$term isInputSignal]} {
                set parent_net [$term getNet]
            }
        }
        set load_pins {}
        foreach pin $pins {
            [$inst findITerm $pin] connect $parent_net
            lappend load_pins [get_pins $inst_name/$pin]
        }
        insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $load_pins \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
        puts [format "attach_macro_clocks: %s on %s, beside %s at %.1f um" $inst_name [$parent_net getName] \
            [$nearest getName] [expr {$best_distance / double($dbu)}]]
    }
}

# Return the clock arrival at a pin at one corner, midway between early and late
proc pin_clock_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# Print each SRAM's clock arrival against the mean arrival at the flops of its clock
proc report_macro_clock_arrival {{channel stdout}} {
    set clock core_clk
    foreach corner {ss ff} {
        set mean [mean_clock_arrival $clock $corner]
        set offsets {}
        foreach inst [get_cells -hier -filter "ref_name =~ fake*"] {
            foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
                set arrival [pin_clock_arrival $pin $clock $corner]
                if {$arrival eq ""} {
                    error "report_macro_clock_arrival: [get_full_name $pin] has no $clock arrival"
                }
                lappend offsets [expr {$arrival - $mean}]
            }
        }
        set offsets [lsort -real $offsets]
        puts $channel [format "macro clock: %s at %s, mean at the flops %.1f ps, %d SRAM pins from %+.1f to %+.1f ps of it" \
            $clock $corner $mean [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
}

# Return the clock pins of the registers that the ports' timing paths start or end at, SRAMs aside as
# in the mean
proc port_register_clock_pins {} {
    set clock_pins {}
    foreach path [find_timing_paths -path_delay min_max -from [all_inputs -no_clocks] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[llength $cell] > 0 && ![string match fake* [get_property $cell ref_name]]} {
            lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    foreach path [find_timing_paths -path_delay min_max -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 100] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]
                && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend clock_pins $pin
        }
    }
    return $clock_pins
}

# Print how far the registers on port paths are clocked from their clock's mean arrival, and return the
# pins beyond the limit (a percentage of the period, at least 30 ps) as {pin clock corner offset limit}
proc report_port_register_arrival {limit_pct {channel stdout}} {
    set means {}
    foreach clock {core_clk pass_clk ring_clk} {
        foreach corner {ss ff} {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
        set period [get_property [get_clocks $clock] period]
        dict set limits $clock [expr {max($limit_pct / 100.0 * $period, 30.0)}]
    }
    set seen {}
    set worst {}
    set outside {}
    foreach pin [port_register_clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach clock {core_clk pass_clk ring_clk} {
            foreach corner {ss ff} {
                set arrival [pin_clock_arrival $pin $clock $corner]
                if {$arrival eq ""} {
                    continue
                }
                set offset [expr {$arrival - [dict get $means $clock $corner]}]
                if {![dict exists $worst $clock] || abs($offset) > abs([dict get $worst $clock])} {
                    dict set worst $clock $offset
                }
                if {abs($offset) > [dict get $limits $clock]} {
                    lappend outside [list $pin $clock $corner $offset [dict get $limits $clock]]
                }
            }
        }
    }
    foreach clock [dict keys $worst] {
        puts $channel [format "port registers: %s, worst %+.1f ps from the mean (limit %.1f ps)" $clock \
            [dict get $worst $clock] [dict get $limits $clock]]
    }
    puts $channel "port registers: [dict size $seen] registers, [llength $outside] arrivals beyond the limit"
    foreach entry [lrange $outside 0 19] {
        lassign $entry pin clock corner offset limit
        puts $channel [format "port registers:   %s %s %s %+.1f ps" [get_full_name $pin] $clock $corner $offset]
    }
    return $outside
}
