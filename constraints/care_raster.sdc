# Care-area rasterizer constraints

# The mode file sets sdc_mode to func, shift or flow, and sdc_core_period to the core period of
# its speed grade in ps, before it sources this one. The grades share everything but that period.
if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
    error "care_raster.sdc: set sdc_mode to func, shift or flow first"
}
if {![info exists sdc_core_period] || $sdc_core_period ni {943 833}} {
    error "care_raster.sdc: set sdc_core_period to 943 (1.06 GHz grade) or 833 (1.2 GHz grade) first"
}

# Return the cells that match the patterns, and stop on a pattern that matches none
proc cells_or_fail {patterns} {
    set cells {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {[llength $matched] == 0} {
            error "care_raster.sdc: no cell matches $pattern"
        }
        lappend cells {*}$matched
    }
    return $cells
}

# Return the data pins of the registers among cells that one clock captures
proc register_inputs_on_clock {cells clock} {
    set clocked {}
    foreach register [all_registers -clock $clock -cells] {
        dict set clocked [get_full_name $register] 1
    }
    set pins {}
    foreach cell $cells {
        if {[dict exists $clocked [get_full_name $cell]]} {
            lappend pins [get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    if {[llength $pins] == 0} {
        error "care_raster.sdc: none of [llength $cells] cells is a register on $clock"
    }
    return $pins
}

# Clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set pass_period 10000
    set ring_period 10000
} else {
    set core_period $sdc_core_period
    set pass_period 1000
    set ring_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pass_clk -period $pass_period [get_ports pass_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan enable
# Hold scan_en low in functional mode, where the tester leaves it inactive.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Hold scan_en high in shift mode, where every register shifts.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pass_outside [at_mean_arrival pass_clk]
set ring_outside [at_mean_arrival ring_clk]
if {$sdc_mode eq "shift"} {
    set host_budget 4000
    set mask_budget 4000
    set pass_budget 4000
} else {
    set host_budget 470
    set mask_budget 380
    set pass_budget 450
}
set ring_budget 4000
set scan_budget 4000

# Host load and command ports
set host_inputs [get_ports {load_valid load_data[*] cmd_valid cmd_data[*]}]
set host_outputs [get_ports {load_ready cmd_ready}]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Mask ports to the comparator
set mask_inputs [get_ports {mask*_ready}]
set mask_outputs [get_ports {mask*_valid mask*_last mask*_origin[*] mask*_data[*]}]
set_input_delay {*}$core_outside -max $mask_budget $mask_inputs
set_input_delay {*}$core_outside -min 0 $mask_inputs
set_output_delay {*}$core_outside -max $mask_budget $mask_outputs
set_output_delay {*}$core_outside -min 0 $mask_outputs

# Image bus pass-through
set pass_inputs [get_ports {pass_in_valid pass_in_data[*]}]
set pass_outputs [get_ports {pass_out_valid pass_out_data[*]}]
set_input_delay {*}$pass_outside -max $pass_budget $pass_inputs
set_input_delay {*}$pass_outside -min 0 $pass_inputs
set_output_delay {*}$pass_outside -max $pass_budget $pass_outputs
set_output_delay {*}$pass_outside -min 0 $pass_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, timed against the clock of each chain (0 to 5 core, 6 pass, 7 ring)
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < 6} {
        set outside $core_outside
    } elseif {$chain == 6} {
        set outside $pass_outside
    } else {
        set outside $ring_outside
    }
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    # The tester changes scan_en only while every clock is stopped, so it has no hold relation to any
    # clock edge, and the flow spends no hold buffers on the SE pins. The flow leaves scan_en free only
    # so that both the D and the SI paths of every scan flop take part in repair.
    set_false_path -hold -from [get_ports scan_en]

    # Keep clock slews for the tree builder well under the sign-off limit of 60 ps at TT
    set_max_transition 60 -clock_path [all_clocks]

    # Give the scan ports the shift period, the only one in which they switch, so that
    # the flow sizes their paths for shift and still repairs hold on them.
    set_max_delay 10000 -from [get_ports {scan_en scan_in[*]}]
    # Time scan_out for shift alone, for the same reason.
    set_max_delay 10000 -to [get_ports {scan_out[*]}]
}

# The flops ignore SI while scan_en is low, so scan_in has no setup relation in functional mode.
if {$sdc_mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
# The tester samples scan_out in shift alone.
if {$sdc_mode eq "func"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Crossings between the clocks
# Bound every crossing to one core period of the grade, in shift mode too, so the data settles a
# core cycle before the synchronized request that qualifies it, which takes at least two cycles of
# the receiving clock.
set crossing_bound $sdc_core_period

# Resets are asynchronous at their pins, and each enters its own domain's reset synchronizer.
foreach {port outside period} [list core_rst_n $core_outside $core_period \
        ring_rst_n $ring_outside $ring_period pass_rst_n $pass_outside $pass_period] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $port]]] == 0} {
        error "care_raster.sdc: $port drives nothing"
    }
    set reset_delay [expr {$sdc_mode eq "shift" ? $scan_budget : 0}]
    set_input_delay {*}$outside -max $reset_delay [get_ports $port]
    set_input_delay {*}$outside -min 0 [get_ports $port]

    # Bound the asynchronous reset pin to its synchronizer's first stage, the only register it reaches,
    # within one period of its clock.
    set_max_delay -ignore_clock_latency $period -from [get_ports $port]
    # The pin changes at any time, so its first stage keeps no hold check.
    set_false_path -hold -from [get_ports $port]
}

# Synchronizer inputs, found by the first stage of every sync_bit
set sync_first_stages [cells_or_fail *_sync.stage1_reg]
set ring_to_core_requests [register_inputs_on_clock $sync_first_stages core_clk]
set core_to_ring_requests [register_inputs_on_clock $sync_first_stages ring_clk]

# Bound the copy and access requests from the ring to their synchronizers in the core.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $ring_to_core_requests
# The synchronizer resolves the request at any arrival, so it keeps no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_requests

# Bound the acknowledges and the configuration request from the core to their synchronizers in the ring.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $core_to_ring_requests
# The synchronizer resolves them at any arrival, so they keep no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring_requests

# Held words: the class map copy and the access frame in the ring, the read value in the core
set ring_held_words [cells_or_fail {*copy_data*_reg *frame_address*_reg *frame_header*_reg *frame_data*_reg}]
set core_held_words [cells_or_fail {*read_hold*_reg}]

# Bound the ring's held words into the core. Each is stable from before its request rises until
# the acknowledge returns, and the request needs two core cycles through its synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $ring_held_words -to [get_clocks core_clk]
# The core samples the words only after the synchronized request, so they keep no hold check.
set_false_path -hold -from $ring_held_words -to [get_clocks core_clk]

# Bound the read value into the ring. It is stable from the core's acknowledge until the next
# request, and the acknowledge needs two ring cycles through its synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $core_held_words -to [get_clocks ring_clk]
# The ring samples the value only after the synchronized acknowledge, so it keeps no hold check.
set_false_path -hold -from $core_held_words -to [get_clocks ring_clk]
