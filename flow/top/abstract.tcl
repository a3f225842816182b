# LEF abstract of the placed tile

set_thread_count 4
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_def $::env(TILE_DEF)

write_abstract_lef -bloat_occupied_layers $::env(TOP_RESULTS)/cbc_tile.lef
