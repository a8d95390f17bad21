# Shortest paths from one input port at one corner and mode, that corner alone
# Run as: RESULT_DIR=build/care_raster_eco PORT=ring_in_valid CORNER=FF MODE=func openroad -exit -no_init eco/report_port.tcl

source eco/load_corner.tcl
set_thread_count 1

# Read the port's name only now, since the loading scripts use the name port at the top level
set report_port $::env(PORT)
if {[llength [get_ports -quiet $report_port]] != 1} {
    error "report_port: no port $report_port"
}
report_checks -from [get_ports $report_port] -path_delay min -group_path_count 3 -format end
report_checks -from [get_ports $report_port] -path_delay min -fields {fanout cap slew} -digits 1
