# Static IR drop estimate of a grid

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

foreach name {ODB SOURCES ACTIVITY OUT_DIR} {
    if {![info exists ::env($name)]} {
        error "pdn_ir: set $name"
    }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(ODB)
foreach lib [concat [liberty_files SS $repair_vts] [macro_liberty_files SS]] {
    read_liberty $lib
}
read_sdc constraints/${grade_sdc_prefix}_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Annotate the workload's toggle rates, in transitions a second and the share of time high
namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}
puts "pdn_ir: annotated $annotated pins of [array size ::so::activity]"
if {$annotated < 0.9 * [array size ::so::activity]} {
    error "pdn_ir: too few pins annotated"
}

# Use the sign-off resistances, ohms a square or a cut, since M8 and M9 have none in the kit
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
if {[info exists ::env(OHMS)]} {
    set ohms [dict merge $ohms $::env(OHMS)]
    puts "pdn_ir: resistances changed to $::env(OHMS)"
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# Take each macro at its clocks' full rate plus the specification's macro power, as sign-off does
# The placed database has no clock tree, so the timer's own figure for a macro clock pin is far too low
set clock_pj 1.345
set leakage_mw 0.129
set clock_transitions [expr {2.0 / ($clock_period_ps * 1e-12)}]
set macro_power {fakeram7_256x34 {1 2.0} fakeregfile_64x64 {2 2.0} fakeram7_64x28 {1 1.0}}
set scene [sta::cmd_scene]
set macro_total 0.0
set total 0.0
set powers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        lassign [dict get $macro_power $master] clock_pins spec_mw
        set watts [expr {$clock_pins * $clock_pj * 1e-12 * $clock_transitions + 1e-3 * ($leakage_mw + $spec_mw)}]
        psm::set_inst_power $inst $scene $watts
        set macro_total [expr {$macro_total + $watts}]
    } else {
        set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    }
    set total [expr {$total + $watts}]
    lappend powers [list [$inst getName] [expr {1e3 * $watts}] $master]
}
puts [format "pdn_ir: power %.1f mW, macros %.1f mW" [expr {1e3 * $total}] [expr {1e3 * $macro_total}]]

# List the largest consumers
set stream [open $out_dir/instances.tsv w]
foreach entry [lsort -real -decreasing -index 1 $powers] {
    puts $stream [join $entry \t]
}
close $stream
foreach entry [lrange [lsort -real -decreasing -index 1 $powers] 0 4] {
    puts [format "pdn_ir: %s %.3f mW %s" {*}$entry]
}

# Read the feed points
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set stream [open $::env(SOURCES)]
set text [read $stream]
close $stream
set points [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    if {![regexp "sources.$net_name = \\\[(.*?)\\\]\n" $text -> body]} {
        error "pdn_ir: $::env(SOURCES) has no sources.$net_name"
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $body] {
        dict lappend points $net_name [list $x $y]
    }
    if {[llength [dict get $points $net_name]] == 0} {
        error "pdn_ir: $net_name has no feed points in $::env(SOURCES)"
    }
    puts "pdn_ir: $net_name: [llength [dict get $points $net_name]] feed points"
}

# Turn the pins into plain wires and the feed points into the pins
# Each point becomes a square of its strap's width, stretched along the strap to the nearest M8 crossing, so that the solver finds a node under it
proc feed_net {net_name net_points} {
    global block tech dbu
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set straps {}
    set crossings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "M8"} {
                lappend crossings [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    set m9 [$tech findLayer M9]
    foreach point $net_points {
        set x [expr {round([lindex $point 0] * $dbu)}]
        set y [expr {round([lindex $point 1] * $dbu)}]
        set under {}
        foreach strap $straps {
            lassign $strap left low right high
            if {$left <= $x && $x <= $right && $low <= $y && $y <= $high} {
                set under $strap
                break
            }
        }
        if {$under eq ""} {
            error "pdn_ir: $net_name feed point $point lies on no M9 strap"
        }
        lassign $under left low right high
        set half [expr {($right - $left) / 2}]
        set nearest [lindex [lsort -real -command [list apply {{y a b} {expr {abs($a - $y) < abs($b - $y) ? -1 : 1}}} $y] $crossings] 0]
        set bottom [expr {max($low, min($y - $half, $nearest - 1))}]
        set top [expr {min($high, max($y + $half, $nearest + 1))}]
        odb::dbBox_create $pin $m9 $left $bottom $right $top
    }
    $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
    feed_net $net_name [dict get $points $net_name]
    analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
}
puts "pdn_ir: wrote $out_dir"
