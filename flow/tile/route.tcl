# cbc_tile routing, fill and the final database

set_thread_count 4

set build $::env(TILE_BUILD)
set scene_corners {slow typ fast}
source flow/tile/timing.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_scenes
define_scenes
set_wire_values

# Global route
# Metal2 is crowded by the cells' pins and loses most of its capacity to
# them. With no signal on Metal5, Metal3 and Metal4 carry the long wires
# and keep most of theirs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -verbose -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_slack {func_slow func_fast shift_slow shift_fast} $build/reports/global_route_summary.txt

# Repair on global routes
# The estimate from global routes reads setup some 0.4 ns worse than the
# extracted wires, so repairing to zero here leaves margin for sign-off.
# Hold goes the other way. The response outputs (rsp_out_data) lost up to
# 0.11 ns from this estimate to extraction at the fast corner, so hold keeps
# 0.15 ns here.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack {func_slow func_fast shift_slow shift_fast} $build/reports/global_route_repaired.txt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $build/reports/antenna_global_route.rpt

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

# Fill and supplies
# Plain fill cells only, as the decap cells break the kit's M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Final database
# The DEF goes out before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    -for_timing
report_design_area
report_slack {func_slow func_fast shift_slow shift_fast} $build/reports/route_summary.txt
set summary [open $build/reports/route_clock.txt w]
foreach corner $scene_corners {
    set line [latency_line func_$corner]
    puts $line
    puts $summary $line
}
close $summary
