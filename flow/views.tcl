# Hand-off views

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set view_dir $result_dir/views
file mkdir $view_dir
read_platform_lefs
read_stage $result_dir/6_final.odb

# Write the netlist without the physical-only cells
set physical_only {}
foreach pattern {TAPCELL* FILLER* DECAP*} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical_only $view_dir/$design_name.v

# Copy the parasitics to each corner, since the platform's extraction rules are the same for all three
foreach corner {SS TT FF} {
    file copy -force $result_dir/6_final.spef $view_dir/${design_name}_$corner.spef
}

# Copy the sign-off constraints with the body that they source
foreach mode {func shift} {
    file copy -force constraints/${design_name}_$mode.sdc $view_dir/${design_name}_$mode.sdc
}
file copy -force constraints/$design_name.sdc $view_dir/$design_name.sdc

file copy -force $result_dir/6_final.gds $view_dir/$design_name.gds

# Write the abstract last, since the stage is judged by it
write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
puts "views: wrote [join [lsort [glob -tails -directory $view_dir *]] {, }] in $view_dir"
