# Picture of the placed tile, from its DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_def $::env(TILE_BUILD)/placed.def

save_image -width 1200 $::env(TILE_BUILD)/placed.png
