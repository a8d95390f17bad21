# Read-back of a hand-off view

source flow/settings.tcl

set kind $::env(VIEW_KIND)
set view $::env(VIEW_FILE)

proc read_kit_corner {corner} {
    global repair_vts
    foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
        read_liberty $lib
    }
}

# Stop on an unknown cell, which OpenSTA would otherwise leave as a black box
proc link_netlist {netlist} {
    global design_name
    read_verilog $netlist
    if {[info commands ord::get_db] ne ""} {
        link_design $design_name
    } else {
        link_design -no_black_boxes $design_name
    }
}

# Mark where the view is read, since only what follows counts against it
proc start_view {} {
    global kind view
    puts "views_read: reading $kind $view"
}

proc fact {name value} {
    puts "views_read: fact $name $value"
}

switch $kind {
    netlist {
        read_kit_corner SS
        start_view
        link_netlist $view
        fact ports [llength [get_ports *]]
        fact instances [llength [get_cells *]]
        set macros [get_cells -filter "ref_name =~ fake*"]
        fact macros [llength $macros]
        foreach macro $macros {
            fact macro [get_full_name $macro]
        }
    }
    spef {
        read_kit_corner SS
        link_netlist $::env(NETLIST)
        start_view
        read_spef $view

        # Leave out the outputs that drive nothing, such as the tree's dummy loads, since no wire is there to annotate
        with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set section ""
        set counts {unannotated 0 {partially unannotated} 0}
        set open_outputs 0
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found \d+ (partially unannotated|unannotated) drivers} $line -> section]} {
                continue
            }
            set name [string trim $line]
            if {$section eq "" || $name eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {[llength $net] == 0 || $net eq "NULL"} {
                incr open_outputs
            } elseif {[llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
                incr open_outputs
            } else {
                dict incr counts $section
            }
        }
        puts "Found [dict get $counts unannotated] unannotated drivers."
        puts "Found [dict get $counts {partially unannotated}] partially unannotated drivers."
        fact open_outputs $open_outputs
    }
    sdc {
        # Take the macros' LEF too in OpenROAD, where the port budgets leave the macros out of the clock's mean
        if {[info commands ord::get_db] ne ""} {
            source flow/load.tcl
            read_platform_lefs
        }
        read_kit_corner SS
        link_netlist $::env(NETLIST)
        if {$::env(SPEF) ne ""} {
            read_spef $::env(SPEF)
        }
        set ::clock_tree_built 1
        start_view
        read_sdc $view
        fact clocks [llength [all_clocks]]
        foreach clock [all_clocks] {
            fact clock_period "[get_name $clock] [get_property $clock period]"
        }
        check_setup -verbose
        fact worst_setup [format %.2f [worst_slack -max]]
        fact worst_hold [format %.2f [worst_slack -min]]
    }
    liberty {
        start_view
        read_liberty $view
        set cells [get_lib_cells -quiet */$design_name]
        if {[llength $cells] != 1} {
            error "views_read: $view holds [llength $cells] cells named $design_name"
        }
        fact library [get_name [get_property [lindex $cells 0] library]]
        foreach pin [get_lib_pins */$design_name/*] {
            fact pin "[get_name $pin] [get_property $pin direction]"
        }
    }
    lef {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        start_view
        read_lef $view
        set master [[ord::get_db] findMaster $design_name]
        if {$master eq "NULL"} {
            error "views_read: $view holds no macro $design_name"
        }
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        fact size "[expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            fact pin "[$mterm getName] [$mterm getSigType] [$mterm getIoType] [join [lsort -unique $layers] ,]"
        }
        set obstruction_layers {}
        foreach box [$master getObstructions] {
            lappend obstruction_layers [[$box getTechLayer] getName]
        }
        fact obstructions [join [lsort -unique $obstruction_layers] ,]
    }
    default {
        error "views_read: unknown view kind $kind"
    }
}
puts "views_read: done"
