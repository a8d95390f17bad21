# Stand-alone constraints of one mode

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

# SDC_NAME names one mode of one grade: care_raster_func, care_raster_1200_shift and so on
set sdc_name $::env(SDC_NAME)
if {![file exists constraints/$sdc_name.sdc]} {
    error "views_sdc: no constraints/$sdc_name.sdc"
}
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_platform_lefs

# Load the slow corner alone, so the macro derates name the kit's own libraries
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files SS $repair_vts] [macro_liberty_files SS]] {
    read_liberty $lib
}
read_verilog $result_dir/6_final.v
link_design $design_name
read_spef $result_dir/6_final.spef

# Read the mode's constraints with propagated clocks, so each port delay takes its reference register
set ::clock_tree_built 1
read_sdc constraints/$sdc_name.sdc

set sdc_file $handoff_dir/$sdc_name.sdc
write_sdc -no_timestamp -digits 4 $sdc_file
puts "views_sdc: wrote $sdc_file"
