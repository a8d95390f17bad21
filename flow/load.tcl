# Platform loading

proc read_platform_lefs {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master [platform_rams] {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Load SS for setup and FF for hold, with every Vt that repair may use
proc read_corners {} {
    global repair_vts platform_dir
    source $platform_dir/liberty_suppressions.tcl

    # Silence the FF RVT library's arcs that the SS one names differently
    suppress_message STA 1111
    define_corners ss ff
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        foreach lib [concat [liberty_files $tag $repair_vts] [macro_liberty_files $tag]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # Give M8 and M9 the extraction rules' resistance, since the platform leaves them at zero
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_stage {odb} {
    if {![file exists $odb]} {
        error "stage input $odb is missing"
    }
    read_db $odb
}
