# The final database of RESULT_DIR with one corner loaded alone, as sign-off loads it
# Sourced by the ECO's reports, with CORNER and MODE set in the environment.

source flow/settings.tcl
source flow/load.tcl

set corner $::env(CORNER)
set mode $::env(MODE)

read_platform_lefs
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [concat [liberty_files $corner $repair_vts] [macro_liberty_files $corner]] {
    read_liberty $lib
}
read_stage $result_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/care_raster_$mode.sdc
read_spef $result_dir/6_final.spef
suppress_message STA 1010
