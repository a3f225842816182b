# Picture of the tile from one of its DEFs (TILE_PICTURE: placed or final)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
set name $::env(TILE_PICTURE)
read_def $::env(TILE_BUILD)/$name.def

save_image -width 1200 $::env(TILE_BUILD)/$name.png
