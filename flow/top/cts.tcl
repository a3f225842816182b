# cbc_top clock trees and timing repair at the slow and fast corners

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/stitched.odb
read_modes $::env(TOP_SDC)
define_scenes
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use $::repair_dont_use

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, apart
# from the registers that take their read data. They are hung on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk"} {
      error "[$inst getName] is not clocked from the clk port"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# Two branches of clk
# One buffer at the port feeds the west region and tiles 0 to 2, the other
# the strip and tiles 3 to 5. The tree builder keeps both and balances the
# trees under them.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set east_x [expr {[[[$block findInst u_tile_3] getBBox] xMin] - [ord::microns_to_dbu 8.0]}]
set port_box [$clk_port getBBox]
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach side {west east} {
  set buffer [odb::dbInst_create $block $branch_master clk_branch_$side]
  $buffer setLocation [expr {[$port_box xMin] - [ord::microns_to_dbu 20.0]}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$side]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  dict set branches $side $net
  dict set branch_buffers $side $buffer
}
foreach iterm [lmap iterm [$clk_net getITerms] {set iterm}] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    $iterm connect [dict get $branches [expr {$x > $east_x ? "east" : "west"}]]
  }
}
foreach side {west east} {
  [[dict get $branch_buffers $side] findITerm A] connect $clk_net
}
detailed_placement

# Clock trees
# Seven sinks a cluster leave room for an SRAM on a leaf, within the
# fanout limit of 8.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 7 -max_skew 0.25

# SRAM clocks onto the nearest leaf with room
# Only a leaf that leads back to the clk port through buffers alone will
# do: a leaf behind a clock gate or on fabric_clk would change what the
# SRAM sees.
proc on_free_clk {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_sdfrbpq_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$registers > 0 && $registers == $sinks && $sinks < 8 && $driver ne ""
        && [regexp {^sg13g2_buf} [[$driver getMaster] getName]] && [on_free_clk $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaves [leaf_nets]
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] bx by
      }
    }
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clk tree has room for [$sram getName]"
  }
  $pin connect $best
  set leaves [lsearch -all -inline -not -exact $leaves $best]
  puts [format "%s clocked from %s, %.1f um from its driver" [$sram getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Port nets stay as placement left them, each port on its own buffer. Setup
# repair otherwise takes out an input's port buffer and hangs a register
# on the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# Setup and hold repair at both corners
# The SRAM inputs need 0.1 ns of hold margin. It is given everywhere, which
# the half-empty region has room for.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

write_db $results/cts.odb
write_def $results/cts.def

# Reports
estimate_parasitics -placement
file mkdir $results/reports
source [file join [file dirname [info script]] reports.tcl]
report_scenes cts
report_clock_arrivals $results/reports/cts_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/cts_electrical.rpt
