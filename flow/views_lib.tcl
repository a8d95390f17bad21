# Timing model of one corner

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

# Load one corner alone, since with several loaded every model takes the slow clock-to-output
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_platform_lefs
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
    read_liberty $lib
}
read_verilog $result_dir/6_final.v
link_design $design_name
read_spef $result_dir/6_final.spef

# Read the functional constraints of the grade that the flow implements, without the port drivers, which write_timing_model would count
# into every arc. The integrating level gives its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/${grade_sdc_prefix}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib
puts "views_lib: wrote $handoff_dir/${design_name}_$corner.lib"
