# cbc_top detailed route

set_thread_count 8
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/global.odb
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
define_scenes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

file mkdir $results/reports
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4

write_db $results/routed.odb
