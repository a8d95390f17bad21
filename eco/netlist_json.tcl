# Netlist to JSON for the patch finder

yosys -import
source flow/settings.tcl

# Read every cell as a black box with its pin directions
foreach vt {L R SL} {
    foreach lib [liberty_files SS $vt] {
        read_liberty -overwrite -lib $lib
    }
}
foreach master [platform_rams] {
    read_liberty -overwrite -lib $lib_dir/$master.lib
}

read_verilog $::env(NETLIST)
write_json $::env(JSON)
puts "netlist_json: wrote $::env(JSON)"
