# Final netlist

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

read_platform_lefs
read_stage $result_dir/6_final.odb

# Leave out taps, fill and decap, which have no timing view
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {TAPCELL* FILLER* DECAP*} {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
puts "views_netlist: leaving out [llength $physical_only] physical-only masters"

write_verilog -remove_cells $physical_only $result_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $result_dir/6_final_pg.v
puts "views_netlist: wrote $result_dir/6_final.v and $result_dir/6_final_pg.v"
