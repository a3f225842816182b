# cbc_tile LEF abstract for the top

set_thread_count 4

# Every layer that the tile uses is blocked over the whole tile, so the top
# routes over it only on TopMetal1 and TopMetal2. The routed tile gives the
# top's view. The placed tile gives the same outline and pins a stage
# early, for the check of the top's outline in CI.
set stage final
if {[info exists ::env(TILE_ABSTRACT_STAGE)]} {
    set stage $::env(TILE_ABSTRACT_STAGE)
}
set output [dict get {final cbc_tile.lef placed cbc_tile_placed.lef} $stage]
read_db $::env(TILE_BUILD)/$stage.odb
write_abstract_lef -bloat_occupied_layers $::env(TILE_BUILD)/$output
