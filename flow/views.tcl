# Abstract of the block

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_platform_lefs
read_stage $result_dir/6_final.odb

# Obstruct every occupied layer over the whole outline, so no wire of the integrating level crosses the block
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
puts "views: wrote $handoff_dir/$design_name.lef"
