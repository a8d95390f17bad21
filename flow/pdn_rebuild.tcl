# Power grid rebuild

source flow/settings.tcl
source flow/load.tcl
set_thread_count $thread_count

foreach name {ODB PDN OUT} {
    if {![info exists ::env($name)]} {
        error "pdn_rebuild: set $name"
    }
}
read_platform_lefs
read_stage $::env(ODB)
set block [ord::get_db_block]

# Remove the old grid and its M9 pins
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
puts "pdn_rebuild: removed the VDD and VSS grid of $::env(ODB)"

# Build the variant
puts "pdn_rebuild: sourcing $::env(PDN)"
source $::env(PDN)

write_db $::env(OUT)
puts "pdn_rebuild: wrote $::env(OUT)"
