# Parasitic extraction of a routed stage

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set stage $::env(STAGE)
read_platform_lefs
read_corners
read_stage $result_dir/$stage.odb
set_layer_parasitics

# Extract with the platform's rules, which ASAP7 gives for one corner only
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$stage.spef
puts "extract: wrote $result_dir/$stage.spef"
