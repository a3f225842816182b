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

# Every rail of the strip under the notch must reach TopMetal1 east of the
# notch's west edge, or the strip is fed only from the west region.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    set notch_x [$box xMin]
  }
}
set stack_ys {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$sbox xMin] > $notch_x} {
        dict set stack_ys [expr {([$sbox yMin] + [$sbox yMax]) / 2}] 1
      }
    }
  }
}
set rails {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x} {
    lappend rails [$box yMin] [$box yMax]
  }
}
set unfed {}
foreach rail [lsort -integer -unique $rails] {
  if {![dict exists $stack_ys $rail]} {
    lappend unfed [ord::dbu_to_microns $rail]
  }
}
if {[llength $unfed] > 0} {
  error "strip rails without a stack to TopMetal1 east of the notch edge at y = $unfed um"
}
puts "[llength [lsort -unique $rails]] strip rails reach TopMetal1 east of the notch edge"

write_db $results/pdn.odb
write_def $results/pdn.def
