# cbc_tile power grid

set_thread_count 4

read_db $::env(TILE_BUILD)/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# Metal1 rails are tied up by narrow Metal4 straps, which leave most of
# Metal4 to the signals. The Metal5 straps are the tile's supply pins, and
# the top joins them from TopMetal1.
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch 100.8 -offset 20.16
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TILE_BUILD)/pdn.odb
