# Synthesis

yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set report_dir $result_dir/reports
file mkdir $report_dir
puts "synth: [llength $rtl_files] source files"

# Read every kit cell and the macros as black boxes
foreach vt {L R SL} {
    foreach lib [liberty_files SS $vt] {
        read_liberty -overwrite -setattr liberty_cell -lib $lib
    }
}
foreach master [platform_rams] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$master.lib
}

# Read the RTL, keeping the macros' own models out
set slang_args {}
foreach master [platform_rams] {
    lappend slang_args --blackboxed-module $master
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# Stop on any RAM that the platform copy has no view of, a model in the sources included
set modules [tee -q -s result.string select -list-mod]
foreach module [split [string trim $modules] "\n"] {
    if {[string match fakeram* $module] || [string match fakeregfile* $module]} {
        error "synth: $module is not a RAM of the platform copy (withdrawn or unknown), but the design uses it"
    }
}

# Map to generic gates module by module
synth -top $design_name -run :check -noabc

# Name each register after the net that it drives inside its own module, then flatten,
# so that registers keep their module's names (a synchronizer's stages among them)
yosys rename -wire -suffix _reg t:\$_*DFF*
flatten
opt -purge

# Map flops to DFFHQN only, since DFFHQx4 has no scan twin
set seq_lib [lindex [liberty_files SS $main_vt] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay at the core clock period
setundef -zero
set constraint_file $result_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib [liberty_files SS $main_vt] {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Tidy and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Check and report
tee -o $report_dir/1_synth_check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [concat [liberty_files SS {L R SL}] [macro_liberty_files]] {
    lappend stat_args -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_args

# Refuse the flop without a scan twin
set banned [tee -q -s result.string select -list t:DFFHQx4* t:DFFLQ* t:DFFASRHQN*]
if {[string trim $banned] ne ""} {
    error "synth: flops without a scan twin remain:\n$banned"
}

write_verilog -noattr -noexpr -nohex -nodec $result_dir/1_synth.v
puts "synth: wrote $result_dir/1_synth.v"
