# cbc_top scan flip-flops, ahead of the power grid

set_thread_count 4
read_db $::env(TOP_RESULTS)/floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan twins
# The twin adds SCD and SCE, so each flip-flop is made again under its own
# name on the same nets. SCE joins scan_en now, and SCD stays open until the
# chains are stitched by location after a first placement.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "$swapped flip-flops swapped for sg13g2_sdfrbpq_1"

# Any other storage cell would have no scan twin here.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dlh|dll)} $master]} {
    error "[$inst getName] is a $master"
  }
}

write_db $::env(TOP_RESULTS)/scan.odb
