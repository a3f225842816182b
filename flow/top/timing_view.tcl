# Timing view of the placed tile in one mode (MODE) at one corner (CORNER)

set_thread_count 4
set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_$cell_suffix.lib
read_def $::env(TILE_DEF)

# The view is written from the tile's own constraints less its input
# drivers: a driving cell would be counted into every arc of the view and
# again by the top's own driver.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cbc_tile_${mode}_$corner $::env(TOP_RESULTS)/cbc_tile_${mode}_$corner.lib
