# cbc_top, functional and scan shift modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    set compute_period 20.0
} else {
    set compute_period 7.142
}
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "shift"} {
    # Shift mode has scan_en and test_mode both high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Both test controls are low in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival fabric_clk]

set adc_inputs [get_ports adc_*]
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set dac_outputs [get_ports dac_*]
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set fabric_scan_input [get_ports {scan_in[4]}]
set fabric_scan_output [get_ports {scan_out[4]}]

# In func mode the scan ports take the budgets of the data ports on their
# edge and clock. In shift mode every port has 8 ns outside.
if {$mode eq "shift"} {
    set_input_delay {*}$compute -max 8.0 $adc_inputs
    set_input_delay {*}$compute -max 8.0 $compute_scan_inputs
    set_output_delay {*}$compute -max 8.0 $dac_outputs
    set_output_delay {*}$compute -max 8.0 $compute_scan_outputs
    set_input_delay {*}$fabric -max 8.0 $cfg_inputs
    set_input_delay {*}$fabric -max 8.0 $fabric_scan_input
    set_output_delay {*}$fabric -max 8.0 $cfg_outputs
    set_output_delay {*}$fabric -max 8.0 $fabric_scan_output
} else {
    set_input_delay {*}$compute -max 2.9 $adc_inputs
    set_input_delay {*}$compute -max 2.9 $compute_scan_inputs
    set_output_delay {*}$compute -max 3.2 $dac_outputs
    set_output_delay {*}$compute -max 3.2 $compute_scan_outputs
    set_input_delay {*}$fabric -max 10.0 $cfg_inputs
    set_input_delay {*}$fabric -max 10.0 $fabric_scan_input
    set_output_delay {*}$fabric -max 10.0 $cfg_outputs
    set_output_delay {*}$fabric -max 10.0 $fabric_scan_output
}
set_input_delay {*}$compute -min 0.0 $adc_inputs
set_input_delay {*}$compute -min 0.0 $compute_scan_inputs
set_output_delay {*}$compute -min 0.0 $dac_outputs
set_output_delay {*}$compute -min 0.0 $compute_scan_outputs
set_input_delay {*}$fabric -min 0.0 $cfg_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_scan_input
set_output_delay {*}$fabric -min 0.0 $cfg_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_scan_output

# Clock crossings
# clk and fabric_clk are asynchronous, and every crossing passes a
# synchronizer or a Gray-coded queue pointer. Only the spread of a crossing
# word matters, so each is bounded to one compute period and has no hold
# check. Clock groups would drop the bound too.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]

# Resets
# rst_n and fabric_rst_n are asserted asynchronously and released through
# synchronizers, which test mode bypasses. They are bounded like crossings,
# also where they reach the tiles' test_rst_n pins.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]
