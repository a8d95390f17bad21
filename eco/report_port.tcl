# Shortest paths from one input port at one corner, mode func, that corner alone
# Run as: RESULT_DIR=build/care_raster_eco PORT=ring_in_valid CORNER=FF openroad -exit -no_init eco/report_port.tcl

source flow/settings.tcl
source flow/load.tcl
set_thread_count 1

set corner $::env(CORNER)

read_platform_lefs
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
    read_liberty $lib
}
read_stage $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_func.sdc
read_spef $result_dir/6_final.spef
suppress_message STA 1010

# Read the port's name only now, since the loading scripts use the name port at the top level
set report_port $::env(PORT)
if {[llength [get_ports -quiet $report_port]] != 1} {
    error "report_port: no port $report_port"
}
report_checks -from [get_ports $report_port] -path_delay min -group_path_count 3 -format end
report_checks -from [get_ports $report_port] -path_delay min -fields {fanout cap slew} -digits 1
