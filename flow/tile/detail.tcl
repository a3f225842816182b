# cbc_tile detailed placement of the stitched netlist

set_thread_count 4

set build $::env(TILE_BUILD)
set scene_corners {slow}
source flow/tile/timing.tcl
read_db $build/stitched.odb
read_scenes
define_scenes
set_wire_values

# Repair of the new nets, then legalizing
# The chain wires, the scan ports and the lockup latches are new since
# global placement.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/detailed.odb

# Reports
estimate_parasitics -placement
report_design_area
report_slack {func_slow shift_slow} $build/reports/detail_summary.txt
