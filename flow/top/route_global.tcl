# cbc_top antenna protection at the tiles, global route and repair

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/cts.odb
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
define_scenes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::repair_dont_use

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Diodes at the tiles
# Every tile input that the top drives gets a diode beside it, and so does
# every gate of the top that a tile output drives. A hop from tile to tile
# gets none: it is a 15 um wire in the channel, and a diode in the rows
# above would pull each of the hundred hop nets up the channel, which
# global routing showed to overflow. Nets from tie cells already have a
# junction at their driver.
set protected {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "cbc_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver ne "" && [regexp {^(sg13g2_tie|cbc_tile)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lappend protected $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "cbc_tile"} {
          lappend protected $load
        }
      }
    }
  }
}

set index 0
foreach iterm $protected {
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master antenna_tile_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr index
}
puts "$index diodes placed at tile pins and the gates that tiles drive"
detailed_placement
check_placement -verbose
global_connect

# Global route
# Signals run on Metal2 to Metal4 and reach their pins on Metal1. Metal5
# and up hold the grid.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
file mkdir $results/reports
global_route -congestion_report_file $results/reports/congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $results/reports/congestion.rpt

# Antennas on the routes
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $results/reports/antenna_global.rpt]
puts "antenna violations after global route: $antenna_nets"

write_db $results/global.odb

# Reports
estimate_parasitics -global_routing
source [file join [file dirname [info script]] reports.tcl]
report_scenes global
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/global_electrical.rpt
