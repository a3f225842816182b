# Timing views at the corners in CORNERS, or CORNER, or slow alone

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners slow
}
set corner [lindex $corners 0]

# Libraries of each scene (mode and corner), with the tile's view of that
# mode. Without a view, paths into and out of the tiles are not timed there.
set scene_liberty {}
foreach scene_corner $corners {
  set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $scene_corner]
  set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $scene_corner]
  set liberty_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib]
  foreach file $liberty_files {
    read_liberty $file
  }
  foreach mode {func shift} {
    dict set scene_liberty ${mode}_$scene_corner $liberty_files
    set view [file join $::env(TOP_RESULTS) cbc_tile_${mode}_$scene_corner.lib]
    if {[file exists $view]} {
      read_liberty $view
      dict lappend scene_liberty ${mode}_$scene_corner $view
    } else {
      puts "No $mode view of cbc_tile at the $scene_corner corner: paths into and out of the tiles are unconstrained."
    }
  }
}

# Both modes, each at every corner
# The constraints pick their mode from SIGNOFF_MODE, as at sign-off.
proc read_modes {sdc} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $sdc
  }
}

proc define_scenes {} {
  foreach mode {func shift} {
    foreach scene_corner $::corners {
      define_scene ${mode}_$scene_corner -mode $mode \
        -liberty [dict get $::scene_liberty ${mode}_$scene_corner]
    }
  }
}

# Cells that repair never takes
# Flip-flops, latches and clock gates come only from synthesis and the scan
# swap, never from repair.
set repair_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfbbp_1 sg13g2_dlhq_1
  sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
}
