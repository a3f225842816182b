# cbc_tile clock tree, then setup and hold repair at the slow and fast corners

set_thread_count 4

set build $::env(TILE_BUILD)
set scene_corners {slow typ fast}
source flow/tile/timing.tcl
read_db $build/detailed.odb
read_scenes
define_scenes
set_wire_values
estimate_parasitics -placement

# Tree
# The kit's fanout limit of 8 holds on the tree as on any other net.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8
estimate_parasitics -placement
puts "tree as built: [latency_line func_slow]"

# Delay at the root
# Once routed, the tree alone reaches the flip-flops short of the 1.4 to
# 1.9 ns that the top plans for at the slow corner. Buffers are added one by
# one right after the clk pin until the mean estimate there is 1.75 ns,
# which reads about 0.15 ns longer than the extracted tree and so aims at
# the middle of the window. Each buffer is dont_touch, to keep repair from
# taking it out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin]) / $dbu - 12.0}]
set target 1.75
set mean_slow [mean_latency func_slow]
set delay_buffers {}
while {$mean_slow < $target && [llength $delay_buffers] < 30} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net clk -location [list $pin_x $pin_y] \
        -buffer_name clk_delay -net_name clk_delay]
    set_dont_touch $buffer
    lappend delay_buffers $buffer
    estimate_parasitics -placement
    set mean_slow [mean_latency func_slow]
}
puts [format "root delay: %d buffers, mean latency at the slow corner %.3f ns" \
    [llength $delay_buffers] $mean_slow]

# Port budgets against the built tree
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement

# Setup and hold repair
# Setup keeps 0.15 ns in hand for the wires to come. The hop outputs need
# hold delay against their negative minimum output delay, and their long
# wires across the tile share the same paths.
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# Reports
estimate_parasitics -placement
report_design_area
# The first buffer put in ends the chain, as each later one goes in at the pin.
set summary [open $build/reports/cts_clock.txt w]
foreach corner $scene_corners {
    set line [latency_line func_$corner]
    if {[llength $delay_buffers]} {
        set chain_end [get_full_name [lindex $delay_buffers 0]]/X
        with_output_to_variable text [list report_arrival -scene func_$corner -digits 4 $chain_end]
        regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late
        append line [format ", root delay of %d buffers %.3f ns" [llength $delay_buffers] \
            [expr {($early + $late) / 2.0}]]
    }
    puts $line
    puts $summary $line
}
close $summary
report_slack {func_slow func_fast shift_slow shift_fast} $build/reports/cts_summary.txt
