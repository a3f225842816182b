# cbc_tile, functional and scan shift modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

set role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [string match fast* $::env(SIGNOFF_CORNER)]} {
    set role fast
}

# clk
if {$mode eq "shift"} {
    set period 20.0
} else {
    set period 7.142
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

# Port budgets, from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set hop_inputs [get_ports {chain_in_* rsp_in_* scan_in*}]
set hop_outputs [get_ports {chain_out_* rsp_out_*}]
set other_outputs [get_ports {scan_out* dac_word* dac_channel*}]

# A hop is split at the channel: the sending tile carries the 600 um of wire
# (output delay 3.5 ns) and the receiving tile sees the data 4.2 ns late, so
# the two shares leave 0.77 ns for OCV and mismatch between the tiles.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 8.0 $hop_inputs
    set_output_delay {*}$outside -max 8.0 $hop_outputs
    set_output_delay {*}$outside -max 8.0 $other_outputs
} else {
    set_input_delay {*}$outside -max 4.2 $hop_inputs
    set_output_delay {*}$outside -max 3.5 $hop_outputs
    set_output_delay {*}$outside -max 3.5 $other_outputs
}
set_input_delay {*}$outside -min 0.0 $hop_inputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# The channels between tiles carry no cells, so the hold margin of a hop
# (unshared clock OCV, 50 ps uncertainty and 0.3 ns of pin mismatch) is
# built in the sending tile as a negative minimum output delay.
if {$role eq "fast"} {
    set_output_delay {*}$outside -min -0.6 $hop_outputs
} else {
    set_output_delay {*}$outside -min -0.8 $hop_outputs
}

# test_rst_n comes straight from the block's rst_n pin and is asynchronous
# to clk, so it has no hold relation. Its release is bounded to one compute
# period across the tile instead.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]
