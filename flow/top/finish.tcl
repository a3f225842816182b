# cbc_top fill, final database and reports

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/routed.odb
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
define_scenes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Fill
# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v

# Checks of the routed layout
file mkdir $results/reports
detailed_route -check_only -output_drc $results/reports/final_drc.rpt
set antenna_nets [check_antennas -report_file $results/reports/final_antenna.rpt]
puts "antenna violations: $antenna_nets"

# Timing on extracted wires
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing
source [file join [file dirname [info script]] reports.tcl]
report_scenes final
report_clock_arrivals $results/reports/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
report_design_area
