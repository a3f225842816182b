# cbc_tile LEF abstract for the top

set_thread_count 4

# Every layer that the tile uses is blocked over the whole tile, so the top
# routes over it only on TopMetal1 and TopMetal2.
read_db $::env(TILE_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(TILE_BUILD)/cbc_tile.lef
