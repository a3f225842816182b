# cbc_top placement

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/pdn.odb

# Both modes at one corner
read_modes $::env(TOP_SDC)
define_scenes
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Cells for repair
set_dont_use $::repair_dont_use

# Global placement
# Cells take about a third of the free rows, so a moderate target density
# keeps each unit together instead of spreading it over the whole region.
global_placement -timing_driven -routability_driven -density 0.55

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins of the buffers that placement and repair added
global_connect

write_db $results/placed.odb
write_def $results/placed.def

# Reports
estimate_parasitics -placement
report_design_area
file mkdir $results/reports
foreach mode {func shift} {
  set scene ${mode}_$corner
  set worst [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack] 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0] slack]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $scene $worst $total $hold]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end \
    > $results/reports/place_${mode}_ends.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 3 \
    > $results/reports/place_${mode}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt
