# Floorplan

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_verilog $result_dir/1_synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc master_area {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: master $name is not in the LEFs"
    }
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Round down or up to a grid
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Sum the netlist's cells
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    foreach {flop scan} $flop_to_scan {
        if {[string match ${flop}_ASAP7_75t_* $name]} {
            set vt [lindex [split $name _] end]
            incr flop_count
            set scan_growth [expr {$scan_growth + [master_area ${scan}_ASAP7_75t_$vt] - $area}]
        }
    }
}

# Take the core of the outline fixed at RTL freeze of release 1.0, which later releases keep so that
# their abstract is a drop-in. The starting utilization of 53% sized it from the 1.0 netlist.
lassign $core_size_um core_width core_height
set core_area [expr {$core_width * $core_height}]
puts "floorplan: standard cells     [format %9.1f $cell_area] um2"
puts "floorplan: scan swap growth   [format %9.1f $scan_growth] um2 ($flop_count flops)"
puts "floorplan: macros             [format %9.1f $macro_area] um2"
puts "floorplan: core area          [format %9.1f $core_area] um2"
puts "floorplan: core               [format %.3f $core_width] x [format %.3f $core_height] um (aspect [format %.4f [expr {$core_width / $core_height}]])"
puts "floorplan: utilization        [format %.2f [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]%"

set core_llx $die_margin_um
set core_lly $die_margin_um
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_urx + $die_margin_um}]
set die_height [expr {$core_ury + $die_margin_um}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
proc macros_of {master_name count} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count instances of $master_name, found [llength $found]"
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}
set banks [macros_of fakeram7_256x34 8]
set stacks [macros_of fakeram7_64x28 4]
set tile_buffers [macros_of fakeregfile_64x64 8]

# Place one macro with its lower-left corner at x, y, on the site and M4 pin grid
set macro_y_grid 2.16
proc place_at {inst x y orient} {
    global core_llx core_lly site_width macro_y_grid
    set x [expr {$core_llx + [snap [expr {$x - $core_llx}] $site_width]}]
    set y [snap $y $macro_y_grid]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts "floorplan: [format %-34s [$inst getName]] [format %-3s $orient] at ([format %.3f $x], [format %.3f $y])"
}

set bank_width 8.93
set bank_height 42.0
set stack_width 14.63
set stack_height 6.0
set buffer_width 8.36
set buffer_height 28.0

# Margins and channels, derived in the floorplan guide
set host_strip 12.0
set edge_strip 4.32
set store_channel 6.48
set back_gap [expr {2 * $macro_halo_um}]
set walker_gap 8.64
set lane_channel 10.8
set lane_gap 6.48
set mask_strip 16.2

# Node store: two rows of four, pins of each pair facing their channel
set store_x0 [expr {$core_llx + $host_strip}]
set pair_width [expr {2 * $bank_width + $store_channel}]
set store_x1 [expr {$store_x0 + 2 * $pair_width + $back_gap}]
set bank_top [expr {$core_ury - $edge_strip - $bank_height}]
# Round the south row up onto the pin grid, so that the south strip keeps the pass-through band's rows
set bank_bottom [snap_up [expr {$core_lly + $edge_strip}] $macro_y_grid]
if {$bank_top - ($bank_bottom + $bank_height) < 12.0} {
    error "floorplan: core height [format %.2f $core_height] um leaves under 12 um between the bank rows"
}
for {set bank 0} {$bank < 8} {incr bank} {
    set row [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    set pair [expr {$column / 2}]
    set x [expr {$store_x0 + $pair * ($pair_width + $back_gap)}]
    if {$column % 2} {
        set x [expr {$x + $bank_width + $store_channel}]
        set orient R0
    } else {
        set orient MY
    }
    set y [expr {$row == 0 ? $bank_top : $bank_bottom}]
    place_at [lindex $banks $bank] $x $y $orient
}

# Tile buffers: lanes 0 and 1 on the north edge, 2 and 3 on the south
set lane_width [expr {2 * $buffer_width + $lane_channel}]
set tile_x0 [expr {$core_urx - $mask_strip - 2 * $lane_width - $lane_gap}]
for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {$tile_x0 + ($lane % 2) * ($lane_width + $lane_gap)}]
    if {$lane < 2} {
        set y [expr {$core_ury - $edge_strip - $buffer_height}]
    } else {
        set y $bank_bottom
    }
    place_at [lindex $tile_buffers [expr {2 * $lane}]] $x $y MY
    place_at [lindex $tile_buffers [expr {2 * $lane + 1}]] [expr {$x + $buffer_width + $lane_channel}] $y R0
}

# Walker stacks between the store and the buffers, one in each lane band
set stack_x [expr {$store_x1 + $walker_gap}]
if {$stack_x + $stack_width + $walker_gap > $tile_x0} {
    error "floorplan: core width [format %.2f $core_width] um leaves no room for the walker stacks"
}
set band_height [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set band_centre [expr {$core_ury - ($lane + 0.5) * $band_height}]
    place_at [lindex $stacks $lane] $stack_x [expr {$band_centre - $stack_height / 2}] R0
}

# Keep rows and cells clear of the macros
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
foreach inst [concat $banks $stacks $tile_buffers] {
    set box [$inst getBBox]
    set halo [um $macro_halo_um]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Place pins evenly between two points of one edge, alternating over the given layers
# A port named - leaves its place empty. place_pin snaps each pin to the nearest track.
proc place_edge_pins {ports edge from to layers} {
    global block die_width die_height
    set count [llength $ports]
    if {$count == 0} {
        error "floorplan: no ports for the $edge edge"
    }
    set pitch [expr {($to - $from) / $count}]
    set index -1
    foreach port $ports {
        incr index
        if {$port eq "-"} {
            continue
        }
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [expr {[$layer getWidth] / 1000.0}]
        set position [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        # Draw each pin one wire wide, since the kit's rules reject widths that are an even
        # multiple of the minimum
        if {$edge in {west east}} {
            set size [list 0.4 $width]
        } else {
            set size [list $width 0.4]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    }
    puts "floorplan: $count pins on the $edge edge, pitch [format %.3f $pitch] um, layers $layers"
}

proc ports_like {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {[llength $matched] == 0} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# West: host, ring and scan, north to south
set west_ports [ports_like {ring_clk ring_rst_n ring_in_* ring_out_* load_* core_clk core_rst_n cmd_* scan_en scan_in* scan_out*}]
place_edge_pins [lreverse $west_ports] west $core_lly $core_ury {M4 M6}

# East: one band per lane, lane 0 northmost
for {set lane 0} {$lane < 4} {incr lane} {
    set band_top [expr {$core_ury - $lane * $band_height}]
    set lane_ports [ports_like [list mask${lane}_valid mask${lane}_ready mask${lane}_last mask${lane}_origin* mask${lane}_data*]]
    place_edge_pins [lreverse $lane_ports] east [expr {$band_top - $band_height}] $band_top {M4 M6}
}

# North and south: each pass_in_data bit straight above its pass_out_data bit
set north_ports {}
set south_ports {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend north_ports "pass_in_data\[$bit\]"
    lappend south_ports "pass_out_data\[$bit\]"
}
lappend north_ports pass_in_valid pass_clk pass_rst_n
lappend south_ports pass_out_valid - -
for {set bit 256} {$bit < 512} {incr bit} {
    lappend north_ports "pass_in_data\[$bit\]"
    lappend south_ports "pass_out_data\[$bit\]"
}
place_edge_pins $north_ports north $core_llx $core_urx {M7}
place_edge_pins $south_ports south $core_llx $core_urx {M7}

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Taps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
source flow/pdn.tcl

write_db $result_dir/2_floorplan.odb
puts "floorplan: wrote $result_dir/2_floorplan.odb"
