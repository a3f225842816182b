# cbc_top scan chains, stitched by location after placement

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/placed.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Every register array named stage is a synchronizer's.
proc is_first_stage {flop} {
  return [regexp {\.stage\[0\]} [plain_name $flop]]
}

# Drops a tie cell that no longer drives anything.
proc drop_if_unloaded {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

proc connect_tile_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  drop_if_unloaded $old
  $iterm connect $net
}

# Flip-flops by clock
set compute_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_port [$inst findITerm CLK]] {
    clk { lappend compute_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default { error "[$inst getName] is clocked by neither clk nor fabric_clk" }
  }
}
puts "[llength $compute_flops] flip-flops on clk, [llength $fabric_flops] on fabric_clk"

# Moves a synchronizer's first stage off the end of a segment, since a
# shift into the next element would then start at a metastable flop.
proc keep_first_stage_off_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "a segment holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $flop
  }
  return $flops
}

# Segments of chains 0 to 3
# The compute flip-flops are cut into four bands by height, one a chain.
# Each band is walked east along its upper half and back west along its
# lower half, so that the chain ends near tile 0's scan inputs.
set placed {}
foreach flop $compute_flops {
  lappend placed [list $flop {*}[centre $flop]]
}
set placed [lsort -real -decreasing -index 2 $placed]
set per_band [expr {int(ceil([llength $placed] / 4.0))}]
set segments {}
for {set chain 0} {$chain < 4} {incr chain} {
  set band [lrange $placed [expr {$chain * $per_band}] [expr {($chain + 1) * $per_band - 1}]]
  set half [expr {[llength $band] / 2}]
  set upper [lsort -real -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set lower [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  lappend segments [keep_first_stage_off_end $order]
}

# Segment of chain 4, nearest neighbour from the scan input
set start [[$block findBTerm scan_in\[4\]] getBBox]
set x [microns [$start xMin]]
set y [microns [$start yMin]]
set left $fabric_flops
set order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach flop $left {
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $left $best]
  lappend order $flop
  set left [lreplace $left $best $best]
  lassign [centre $flop] x y
}
set fabric_segment [keep_first_stage_off_end $order]

# Stitches a segment from a net and returns the last flip-flop's Q net.
proc stitch {segment net} {
  foreach flop $segment {
    set scd [$flop findITerm SCD]
    set old [$scd getNet]
    $scd disconnect
    drop_if_unloaded $old
    $scd connect $net
    set net [q_net $flop]
  }
  return $net
}

# Input ports: the port net, or the output of its port buffer
proc port_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
  }
  return $net
}

# Scan outputs
# The port must read 0 in functional mode, as the RTL ties it, so the
# chain's last net passes an AND gate with test_mode before the port
# buffer.
set test_mode_net [port_input_net test_mode]
set and_master [$db findMaster sg13g2_and2_1]

proc drive_scan_output {name net} {
  global test_mode_net and_master
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
    error "$name has no port buffer"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  drop_if_unloaded $old

  set index [string map {scan_out "" \[ "" \] ""} $name]
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$index]
  lassign [$buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm X] connect $gated
  $input connect $gated
}

# End flip-flops
# The tile chains leave through a lockup latch, which launches on the
# falling edge. One rising-edge flip-flop a chain, placed in the strip just
# above tile 5, retimes each chain before scan_out. It holds its own Q in
# functional mode.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set tile_5 [$block findInst u_tile_5]
set tile_box [$tile_5 getBBox]
set strip_y [microns [$tile_box yMax]]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[[lindex $compute_flops 0] findITerm SCE] getNet]

# The reset comes from the nearest compute flip-flop in the strip.
set end_x [expr {[microns [$tile_box xMax]] - 40.0}]
set nearest ""
set nearest_distance 1e12
foreach flop $compute_flops {
  lassign [centre $flop] fx fy
  set distance [expr {abs($fx - $end_x) + abs($fy - $strip_y)}]
  if {$distance < $nearest_distance} {
    set nearest $flop
    set nearest_distance $distance
  }
}
set reset_net [[$nearest findITerm RESET_B] getNet]

set end_flops {}
for {set chain 0} {$chain < 4} {incr chain} {
  set flop [odb::dbInst_create $block $scan_master scan_end_$chain]
  $flop setOrient R0
  $flop setLocation [dbu [expr {$end_x + 6.0 * $chain}]] [dbu [expr {$strip_y + 4.0}]]
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect $scan_enable_net
  set q [odb::dbNet_create $block scan_end_q_$chain]
  [$flop findITerm Q] connect $q
  [$flop findITerm D] connect $q
  lappend end_flops $flop
}

# Chains 0 to 3: top, tiles 0 to 5, end flip-flop
set tiles {}
for {set index 0} {$index < 6} {incr index} {
  lappend tiles [$block findInst u_tile_$index]
}
set table {}
for {set chain 0} {$chain < 4} {incr chain} {
  set position 0
  set segment [lindex $segments $chain]
  lappend table [list $chain $position "scan_in\[$chain\]"]
  foreach flop $segment {
    lappend table [list $chain [incr position] [plain_name $flop]]
  }
  set net [stitch $segment [port_input_net scan_in\[$chain\]]]
  foreach tile $tiles {
    connect_tile_pin [$tile findITerm scan_in\[$chain\]] $net
    lappend table [list $chain [incr position] "[$tile getName]/scan_in\[$chain\]"]
    set output [$tile findITerm scan_out\[$chain\]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
      $output connect $net
    }
    lappend table [list $chain [incr position] "[$tile getName]/scan_out\[$chain\]"]
  }
  set flop [lindex $end_flops $chain]
  [$flop findITerm SCD] connect $net
  lappend table [list $chain [incr position] [$flop getName]]
  drive_scan_output scan_out\[$chain\] [[$flop findITerm Q] getNet]
  lappend table [list $chain [incr position] "scan_out\[$chain\]"]
}

# Chain 4: fabric domain
set position 0
lappend table [list 4 $position "scan_in\[4\]"]
foreach flop $fabric_segment {
  lappend table [list 4 [incr position] [plain_name $flop]]
}
set net [stitch $fabric_segment [port_input_net scan_in\[4\]]]
drive_scan_output scan_out\[4\] $net
lappend table [list 4 [incr position] "scan_out\[4\]"]

# Every SCD must be driven now.
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || ([driver_of $net] eq "" && [llength [$net getBTerms]] == 0)} {
      error "SCD of [$inst getName] is not driven"
    }
  }
}

set file [open $results/scan_chains.txt w]
puts $file "# Written by flow/top/stitch.tcl: chain, position, instance or tile pin"
foreach row $table {
  puts $file [join $row "\t"]
}
close $file
foreach chain {0 1 2 3 4} {
  set rows [lsearch -all -inline -index 0 $table $chain]
  set flops [llength [lsearch -all -inline -regexp -index 2 $rows {^[^/]*[^\]]$}]]
  puts "chain $chain: [llength $rows] rows, $flops top flip-flops"
}

# Tie fanout
# Tile 5's open response inputs hang on one tie net behind a buffer, which
# breaks the fanout limit of 8. Each such net gets tie cells of its own,
# one for every six pins.
proc tie_driver {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_tie} $master]} {
    return $inst
  }
  if {[regexp {^sg13g2_buf} $master]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [set tie [tie_driver $input]] ne ""} {
      return $tie
    }
  }
  return ""
}

set split 0
foreach net [lmap net [$block getNets] {set net}] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set tie [tie_driver $net]
  if {$tie eq ""} {
    continue
  }
  set tie_master [$tie getMaster]
  set output [[lindex [$tie getITerms] 0] getMTerm]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set driver_inst [[driver_of $net] getInst]
  lassign [$driver_inst getLocation] x y
  set placed_loads {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] lx ly
    lappend placed_loads [list $iterm $ly]
  }
  set index 0
  foreach entry [lsort -real -index 1 $placed_loads] {
    if {$index % 6 == 0} {
      set name "[string map {\\ ""} [$net getName]]_tie_[expr {$index / 6}]"
      set cell [odb::dbInst_create $block $tie_master $name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$cell findITerm $output] connect $tie_net
    }
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $tie_net
    incr index
  }
  if {$driver_inst ne $tie} {
    set input [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    drop_if_unloaded $input
  } else {
    drop_if_unloaded $net
  }
  incr split
}
puts "$split tie nets split"

# Timing for the repair of the new nets
read_modes $::env(TOP_SDC)
define_scenes
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_dont_use $::repair_dont_use

# Port buffers on the scan inputs, which had no loads when placement
# buffered the other ports
foreach chain {0 1 2 3 4} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set loads [lmap iterm [$net getITerms] {set iterm}]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name scan_input_$chain
}

# Buffer trees for scan_en and the long chain wires
# scan_en and test_mode are under case analysis in both modes, and repair
# leaves such nets whole unless told to buffer them.
global_connect
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect

write_db $results/stitched.odb
write_def $results/stitched.def
