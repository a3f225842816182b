# cbc_top DAC safe word: functional ECO on release 1.0's routed database
#
# The edits come from scripts/eco_cones.py, which compares the synthesized
# netlists of release 1.0 and of the patched RTL. Every cell of 1.0 stays
# where it is; new cells go into free sites beside their loads.

set_thread_count 4
set results $::env(TOP_RESULTS)
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(RELEASE_RESULTS)/routed.odb
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
define_scenes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::repair_dont_use
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $results/reports

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_sequential {inst} {
  return [regexp {^sg13g2_(s?dfrbpq?|sdfbbp|dl|s?lgcp)} [[$inst getMaster] getName]]
}

# Database names escape the brackets of bus bits.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Nets whose pins change lose their wires before global routing.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

# Release 1.0 as it stands
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "release 1.0: [dict size $release] instances"

global_route -start_incremental

# Every placed cell of 1.0 is held in place while the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked [$inst getName]
  }
}

# New registers and gates
set new_insts [dict create]
set edits [split [read [open $::env(ECO_EDITS)]] "\n"]
foreach line $edits {
  if {[regexp {^(register|gate) (\S+) (\S+)$} $line -> kind name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [database_name $name]]
    dict set new_insts $name $inst
  }
}
puts "new cells: [dict size $new_insts]"

# Connections. Nets of 1.0 (ports, register outputs and kept gates) are
# recorded and joined after placement, from the copy of that net nearest to
# the new pin. New nets are made here.
set new_nets [dict create]
set later {}
set clock_pins {}
set reconnected {}
foreach line $edits {
  if {![regexp {^(connect|reconnect) (\S+) (\S+) (\S+) ?(\S*) ?(\S*)$} $line -> kind name pin reference first second]} {
    continue
  }
  if {$kind eq "connect"} {
    set inst [dict get $new_insts $name]
  } else {
    set inst [find_instance $name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  if {$kind eq "reconnect"} {
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    lappend reconnected [list $iterm $old]
  }
  switch $reference {
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block $first]
      }
      $iterm connect [dict get $new_nets $first]
    }
    pin {
      set source [[find_instance $first] findITerm $second]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$source getInst]_[$second]_eco"]
        $source connect $net
      }
      $iterm connect $net
      touch $net
    }
    port {
      if {$pin eq "CLK" && $first in {clk fabric_clk}} {
        lappend clock_pins [list $iterm $first]
      } else {
        lappend later [list $iterm [[$block findBTerm $first] getNet]]
      }
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "no net $first in release 1.0"
      }
      lappend later [list $iterm $net]
    }
  }
}

# New clock pins driven from a new clock gate are clock nets too.
dict for {name net} $new_nets {
  set driver [driver_of $net]
  if {$driver ne "" && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
    $net setSigType CLOCK
  }
}

# Initial places: the mean of the pins each new cell joins, repeated so that
# cells joined only to new cells settle between their neighbours.
proc anchor_points {inst places} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $places $other_inst]} {
        lappend points [dict get $places $other_inst]
      } elseif {[$other_inst isPlaced]} {
        lappend points [centre $other_inst]
      }
    }
  }
  foreach pair $::later {
    lassign $pair iterm net
    if {[$iterm getInst] eq $inst} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend points [centre [$driver getInst]]
      } else {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [$box xMin] [$box yMin]]
        }
      }
    }
  }
  return $points
}

# DAC_SAFE and its clock gate stand at the top's register bank. Every other
# new cell settles between the pins that it joins, which puts the held state
# and the word selects among the DAC output registers.
proc unit_centre {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    error "no placed instance matches $pattern"
  }
  return [mean_point $points]
}

set places [dict create]
set anchored [dict create]
set bank [unit_centre {u_regs.window_log2*}]
dict for {name inst} $new_insts {
  if {[is_sequential $inst] && [string match u_regs.* $name]} {
    dict set places $inst $bank
    dict set anchored $inst 1
  }
}

for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $new_insts {
    if {[dict exists $anchored $inst]} {
      continue
    }
    set points [anchor_points $inst $places]
    if {[llength $points] == 0} {
      continue
    }
    dict set places $inst [mean_point $points]
  }
}
dict for {name inst} $new_insts {
  if {![dict exists $places $inst]} {
    error "no place for $name: it joins nothing placed"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {300 60}
check_placement -verbose

# Joins to 1.0's nets
# A port net or a kept gate's net may have been split by buffers in 1.0.
# Every copy carries the same signal, so the new pin takes the copy whose
# driver is nearest. Constants get a tie cell of their own beside the pin.
proc copies_of {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach load [loads_of [lindex $copies $i]] {
      set inst [$load getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [$out getSigType] ne "CLOCK"} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# A new tie cell serves the constant pins within 30 um of it, up to eight.
set ties {}
proc tie_for {level place} {
  foreach tie $::ties {
    lassign $tie tie_level tie_place tie_net
    if {$tie_level eq $level && [distance $tie_place $place] < [ord::microns_to_dbu 30]
        && [llength [loads_of $tie_net]] < 8} {
      return $tie_net
    }
  }
  set index [llength $::ties]
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tie$level] eco_tie_$index]
  set tie_net [odb::dbNet_create $::block eco_tie_${index}_net]
  [$tie findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $tie_net
  $tie setLocation {*}$place
  $tie setPlacementStatus PLACED
  dict set ::new_insts eco_tie_$index $tie
  lappend ::ties [list $level $place $tie_net]
  return $tie_net
}

foreach pair $later {
  lassign $pair iterm net
  set place [centre [$iterm getInst]]
  set driver [driver_of $net]
  if {$driver ne "" && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName] -> level]} {
    $iterm connect [tie_for $level $place]
    continue
  }
  set best $net
  set best_distance ""
  foreach copy [copies_of $net] {
    set copy_driver [driver_of $copy]
    if {$copy_driver eq ""} {
      set box [[lindex [$copy getBTerms] 0] getBBox]
      set point [list [$box xMin] [$box yMin]]
    } else {
      set point [centre [$copy_driver getInst]]
    }
    set d [distance $point $place]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $copy
      set best_distance $d
    }
  }
  $iterm connect $best
  touch $best
}
puts "tie cells added: [llength $ties]"

# Old cones
# A 1.0 gate left without a load is removed, and so is a diode on its net.
set swept {}
set dead {}
foreach pair $reconnected {
  lappend dead [[lindex $pair 1] getName]
}
while {[llength $dead] > 0} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} {
    continue
  }
  set loads [loads_of $net]
  set real_loads {}
  foreach load $loads {
    if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend real_loads $load
    }
  }
  if {[llength $real_loads] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || [is_sequential [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach load $loads {
    lappend swept [[$load getInst] getName]
    odb::dbInst_destroy [$load getInst]
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      touch $input
      lappend dead [$input getName]
    }
  }
  lappend swept [$inst getName]
  dict unset ::touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "1.0 cells swept: [llength $swept]"

proc groups_of {iterms size} {
  set left $iterms
  set groups {}
  while {[llength $left] > 0} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set seed [centre [[lindex $group 0] getInst]]
    while {[llength $group] < $size && [llength $left] > 0} {
      set best 0
      set best_distance ""
      set index 0
      foreach iterm $left {
        set d [distance [centre [$iterm getInst]] $seed]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      lappend group [lindex $left $best]
      set left [lreplace $left $best $best]
    }
    lappend groups $group
  }
  return $groups
}

proc group_centre {group} {
  set points {}
  foreach iterm $group {
    lappend points [centre [$iterm getInst]]
  }
  return [mean_point $points]
}

# Clock
# New sinks of a port clock join 1.0's own leaf nets, so that they see their
# neighbours' latency. Which leaves may take them is set out below.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTerms] ne ""} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc clock_root {net} {
  return [expr {[string match *fabric_clk* [$net getName]] ? "fabric_clk" : "clk"}]
}

# Latency of each ungated leaf at the slow corner, from its first sink, on
# 1.0's extracted wires
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set leaf_nets {}
set leaf_latency [dict create]
set leaf_plain [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  if {[gated $out]} {
    continue
  }
  # A leaf that clocks a gate, a buffer or a macro takes only a new gate: a
  # flip-flop goes on a leaf of flip-flops alone.
  set plain 1
  foreach load [loads_of $out] {
    if {![is_sequential [$load getInst]] || [regexp {^sg13g2_s?lgcp} [[[$load getInst] getMaster] getName]]} {
      set plain 0
    }
  }
  dict set leaf_plain [$out getName] $plain
  set sink [lindex [loads_of $out] 0]
  set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  lappend leaf_nets $out
  dict set leaf_latency [$out getName] [get_property $pin arrival_max_rise]
}
set latencies [lsort -real [dict values $leaf_latency]]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
puts "clock: [llength $leaf_nets] ungated leaf nets, sink latency [lindex $latencies 0] to [lindex $latencies end], median $median ns"

# Only leaves within 0.1 ns of the target take new sinks: the median for a
# flip-flop, and 0.45 ns less for a clock gate, about its own delay and its
# buffer's. A leaf takes one new sink at most, so that no 1.0 branch behind
# it slows by more than one load.
set leaves_taken [dict create]
proc nearest_leaf {place root target is_gate} {
  set best ""
  set best_distance ""
  foreach net $::leaf_nets {
    if {[clock_root $net] ne $root || [llength [loads_of $net]] >= 8
        || [dict exists $::leaves_taken [$net getName]]
        || (!$is_gate && ![dict get $::leaf_plain [$net getName]])} {
      continue
    }
    if {abs([dict get $::leaf_latency [$net getName]] - $target) > 0.1} {
      continue
    }
    set d ""
    foreach load [loads_of $net] {
      set load_distance [distance [centre [$load getInst]] $place]
      if {$d eq "" || $load_distance < $d} {
        set d $load_distance
      }
    }
    if {$best_distance eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no $root leaf near $target ns has room"
  }
  dict set ::leaves_taken [$best getName] 1
  return $best
}

# A new clock gate is cloned, one clone for each group of at most six
# nearby flip-flops, and each clone drives its group through a buffer, as
# the tree builder built 1.0's gated branches: the gate's own output is too
# weak for the clock slew limit.
dict for {name net} $new_nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set gate [[driver_of $net] getInst]
  set sinks [loads_of $net]
  set groups [groups_of $sinks 6]
  set buffer_master [$db findMaster sg13g2_buf_4]
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco_${name}_$index"]
    set buffered [odb::dbNet_create $block "clknet_eco_${name}_$index"]
    $buffered setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    dict set new_insts [$buffer getName] $buffer
    if {$index == 0} {
      [$buffer findITerm A] connect $net
      incr index
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    set clone_net [odb::dbNet_create $block "${name}_$index"]
    $clone_net setSigType CLOCK
    [$buffer findITerm A] connect $clone_net
    [$clone findITerm GCLK] connect $clone_net
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      touch [[$gate findITerm $pin] getNet]
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    dict set new_insts [$clone getName] $clone
    lappend clock_pins [list [$clone findITerm CLK] [lindex [lsearch -inline -index 0 $clock_pins [$gate findITerm CLK]] 1]]
    incr index
  }
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  puts "clock: [llength $sinks] sinks of [$gate getName] on [llength $groups] gates"
}

foreach pair $clock_pins {
  lassign $pair iterm root
  set inst [$iterm getInst]
  set is_gate [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]
  set target [expr {$is_gate ? $median - 0.45 : $median}]
  set net [nearest_leaf [centre $inst] $root $target $is_gate]
  $iterm connect $net
  touch $net
  puts "clock: [$inst getName] on [$net getName] ([format %.3f [dict get $leaf_latency [$net getName]]] ns)"
}

# Scan
# The new flip-flops join chain 1 beside its nearest flip-flop, one group for
# the register bank and one for the notch edge, in order of distance.
set chains [dict create]
set chain_file [open $::env(RELEASE_RESULTS)/scan_chains.txt]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain position element
  dict lappend chains $chain $element
}
close $chain_file

set new_flops {}
dict for {name inst} $new_insts {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}

set scan_chain 1
set chain [dict get $chains $scan_chain]
set groups [dict create]
foreach flop $new_flops {
  set key [expr {[string match u_regs* [$flop getName]] ? "regs" : "gather"}]
  dict lappend groups $key $flop
}
dict for {key flops} $groups {
  # Nearest flip-flop of 1.0's chain whose successor is a flip-flop of 1.0 too
  set points {}
  foreach flop $flops {
    lappend points [centre $flop]
  }
  set place [mean_point $points]
  set best ""
  set best_distance ""
  for {set i 1} {$i < [llength $chain] - 1} {incr i} {
    set name [lindex $chain $i]
    set next [lindex $chain [expr {$i + 1}]]
    if {[string match u_tile_* $name] || [string match u_tile_* $next] || [string match scan_* $next]
        || [dict exists $new_insts $name] || [dict exists $new_insts $next]} {
      continue
    }
    set inst [find_instance $name]
    set d [distance [centre $inst] $place]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $i
      set best_distance $d
    }
  }
  set after [find_instance [lindex $chain $best]]
  set before [find_instance [lindex $chain [expr {$best + 1}]]]

  # Order by nearest neighbour from the chain's flip-flop
  set order {}
  set left $flops
  set here [centre $after]
  while {[llength $left] > 0} {
    set best_index 0
    set best_d ""
    set index 0
    foreach flop $left {
      set d [distance [centre $flop] $here]
      if {$best_d eq "" || $d < $best_d} {
        set best_index $index
        set best_d $d
      }
      incr index
    }
    set flop [lindex $left $best_index]
    lappend order $flop
    set left [lreplace $left $best_index $best_index]
    set here [centre $flop]
  }

  set scd [$before findITerm SCD]
  set net [$scd getNet]
  $scd disconnect
  set scan_enable [[$after findITerm SCE] getNet]
  foreach flop $order {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $net
    touch $net
    set net [[$flop findITerm Q] getNet]
  }
  $scd connect $net
  touch $net
  touch $scan_enable

  set names {}
  foreach flop $order {
    lappend names [string map {\\ {}} [$flop getName]]
  }
  set chain [linsert $chain [expr {$best + 1}] {*}$names]
  puts "scan: [llength $order] flip-flops of the $key group after [lindex $chain $best] in chain $scan_chain"
}
dict set chains $scan_chain $chain

set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# Written by flow/top/eco_dac_safe.tcl: chain, position, instance or tile pin"
dict for {index elements} $chains {
  set position 0
  foreach element $elements {
    puts $chain_file "$index\t$position\t$element"
    incr position
  }
}
close $chain_file
puts "scan: chain $scan_chain now has [llength $chain] elements"

# Legal places, supplies and repair of the new nets
# 1.0's cells are kept out of repair, so that only new cells are sized and
# only new nets or 1.0 nets with new loads get buffers.
set release_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    lappend release_cells [$inst getName]
  }
}
set_dont_touch [get_cells $release_cells]
global_connect
detailed_placement -max_displacement {300 60}
check_placement -verbose
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {300 60}
check_placement -verbose
global_connect

# Routing
# Wires of every net whose pins changed are removed, and global routing
# plans them again, with the other nets' routes in place.
proc route_new_nets {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::release [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set count 0
  dict for {name net} $::touched {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  puts "nets to route: $count"
  global_route -end_incremental -congestion_report_file $::results/reports/eco_congestion.rpt
}
route_new_nets

# Setup again on the global routes, which see the new wires' real lengths:
# 1.0's paths all keep more than the margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {300 60}
check_placement -verbose
global_connect
route_new_nets

# Antennas on the new routes, as 1.0's global route stage repairs them: the
# new nets run up to 1.2 mm on Metal3 from the register bank to the notch.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement -max_displacement {300 60}
check_placement -verbose
global_connect
route_new_nets

detailed_route -output_drc $results/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4
unset_dont_touch [get_cells $release_cells]

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Record of the change
# Every 1.0 cell that is gone must have been swept, and none may have moved.
set report [open $results/reports/eco_cells.txt w]
set counts [dict create added 0 swept 0 removed 0 moved 0 resized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release $name]} {
    puts $report "added $name [[$inst getMaster] getName]"
    dict incr counts added
    continue
  }
  lassign [dict get $release $name] master location
  if {[$inst getLocation] ne $location} {
    puts $report "moved $name from $location to [$inst getLocation]"
    dict incr counts moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts $report "resized $name from $master to [[$inst getMaster] getName]"
    dict incr counts resized
  }
}
dict for {name entry} $release {
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  if {[lsearch -exact $swept $name] >= 0} {
    puts $report "swept $name [lindex $entry 0]"
    dict incr counts swept
  } else {
    puts $report "removed $name [lindex $entry 0]"
    dict incr counts removed
  }
}
close $report
puts "cells: $counts"

set report [open $results/reports/eco_nets_changed.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $report $name
  }
}
close $report

write_db $results/routed.odb
write_def $results/routed.def
