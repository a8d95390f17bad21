# Flow settings

set design_name care_raster
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set result_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/care_raster"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {$thread_count > 8} {
    error "settings: THREADS=$thread_count, at most 8 are allowed"
}

# Libraries
set lib_dir $platform_dir/lib/NLDM
set main_vt L
set repair_vts {L R SL}
set macro_masters {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64}

# Return the standard-cell Liberty files of one corner (SS, TT or FF) and some Vt flavours
proc liberty_files {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            set file $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$release
            if {![file exists $file]} {
                error "settings: $file is missing"
            }
            lappend files $file
        }
    }
    return $files
}

# Every RAM that the platform copy offers, so that the withdrawn one is unknown only because the copy lacks it
proc platform_rams {} {
    global platform_dir
    set names {}
    foreach lef [glob -nocomplain $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef] {
        lappend names [file rootname [file tail $lef]]
    }
    return [lsort $names]
}

# The macros have one typical view, copied under another library name for the fast corner
proc macro_liberty_files {{corner SS}} {
    global lib_dir macro_masters
    set suffix [expr {$corner eq "FF" ? "_fast" : ""}]
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master$suffix.lib
    }
    return $files
}

# Speed grade that the flow implements: the core period, and the sign-off constraints of each mode
# by which the stages report and repair (the other grade's are constraints/care_raster_MODE.sdc)
set clock_period_ps 833
set grade_sdc_prefix care_raster_1200

# Synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan
set target_utilization 0.53

# The outline has been held since 1.0 for the drop-in, so later netlists start denser than the
# 53% that sized it. The check allows two points of growth; routing judges the fit.
set start_utilization_limit 0.55
set aspect_ratio 1.6
set core_size_um {183.168 114.480}
set die_margin_um 1.08
set macro_halo_um 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25

# Scan
set flop_to_scan {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 8
set scan_chains {core_clk {0 1 2 3 4 5} pass_clk 6 ring_clk 7}
set sync_first_stage_pattern *stage1_reg

# Spare cells, one group to each tile of standard-cell area that its neighbours' groups do not reach,
# and one beside the ring node. Every input of a group is on its one low tie, since a spare inverter
# can give a high.
set spare_tile_um 30
set spare_reach_um 25
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_gates {
    inv  INVx1_ASAP7_75t_L   2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L  2
    ao   AO21x1_ASAP7_75t_L  1
    oa   OA21x2_ASAP7_75t_L  1
    xor  XOR2x1_ASAP7_75t_L  1
    buf  BUFx2_ASAP7_75t_L   1
}
set spare_ring_instance u_ring_node

# Routing layers
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set supply_layer_top M9

# Placement
set place_density 0.62
set pass_band_rows 8

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_gate_cell ICGx2_ASAP7_75t_L
set port_skew_limit_pct 5
set setup_margin_ps 25
set hold_margin_ps 5
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
set layer_adjustment 0.25
set route_end_iteration 64
set max_setup_miss_ps 50
set max_hold_miss_ps 5

# Fill, in every Vt flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
