# Scan flop swap

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_stage $result_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set square_um [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Collect the flops first, since the loop below replaces them
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
puts "scan: [llength $flops] DFFHQN flops to swap"

# Swap each flop for the scan flop of the same drive and Vt
set swapped [dict create]
set growth 0.0
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        error "scan: no scan twin for $master_name"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: SDFHx${drive}_ASAP7_75t_$vt is not in the LEFs"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set growth [expr {$growth + ([$scan_master getWidth] * [$scan_master getHeight] \
        - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]) / $square_um}]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Tie SI to the flop's own D until the chains are stitched, so that no tie net spans the block
    [$scan_inst findITerm SI] connect [dict get $connections D]
    dict incr swapped $master_name
}
dict for {master count} $swapped {
    puts "scan: [format %6d $count] x $master"
}
puts "scan: cell area grew by [format %.1f $growth] um2"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF|^DHL|^DLL} $master_name]} {
        error "scan: [$inst getName] is still a $master_name"
    }
}

# Record the starting cell area, taps left out, for the floorplan check
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $square_um}]
    }
}
odb::dbDoubleProperty_create $block start_cell_area_um2 $cell_area
puts "scan: starting cell area [format %.1f $cell_area] um2"

global_connect
write_db $result_dir/3_scan.odb
puts "scan: wrote $result_dir/3_scan.odb"
