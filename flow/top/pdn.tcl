# cbc_top power grid

set_thread_count 4
set results $::env(TOP_RESULTS)
read_db $results/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid: Metal1 rails, TopMetal1 across everything, TopMetal2 as the pins.
# The TopMetal2 straps are wider than 5 um, so pairs keep 5 um or more apart
# over their whole run.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 60.0 -spacing 22.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles: their Metal5 straps are their supply pins
define_pdn_grid -name tile -macro -cells cbc_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results/pdn.odb
write_def $results/pdn.def
