# Timing views at one corner (slow unless CORNER says otherwise)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

set liberty_files [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib]

foreach file $liberty_files {
  read_liberty $file
}

# Libraries of each mode's scene, with the tile's view of that mode. Without
# a view, paths into and out of the tiles are not timed in that mode.
set scene_liberty {}
foreach mode {func shift} {
  dict set scene_liberty $mode $liberty_files
  set view [file join $::env(TOP_RESULTS) cbc_tile_${mode}_$corner.lib]
  if {[file exists $view]} {
    read_liberty $view
    dict lappend scene_liberty $mode $view
  } else {
    puts "No $mode view of cbc_tile at the $corner corner: paths into and out of the tiles are unconstrained."
  }
}
