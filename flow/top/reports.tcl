# Stage reports: timing of every scene, and clock arrivals

# Worst and total slack of each scene, with its worst paths
proc report_scenes {stage} {
  set results $::env(TOP_RESULTS)
  foreach scene [lsort [dict keys $::scene_liberty]] {
    set totals {}
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack]
      lappend totals [get_property [lindex $paths 0] slack]
      set total 0.0
      foreach path [find_timing_paths -path_delay $kind -scenes $scene -slack_max 0.0 \
          -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend totals $total
      report_checks -path_delay $kind -scenes $scene -fields {slew cap fanout} -digits 3 \
        > $results/reports/${stage}_${scene}_[dict get {max setup min hold} $kind].rpt
    }
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
      $scene $stage {*}$totals]
  }
}

# Clock arrivals at the registers, tiles and SRAMs, one block per corner

# Rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The tile's own clock tree, earliest and latest, from its timing view:
# {slews earliest latest}, one latency a slew at the clk pin
proc tile_tree {scene_corner} {
  set view [file join $::env(TOP_RESULTS) cbc_tile_func_$scene_corner.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set tables {}
  set table_pattern {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
  foreach kind {min max} {
    if {$start < 0 || ![regexp -start $start [string map [list KIND $kind] $table_pattern] \
        $text -> template values]} {
      return {}
    }
    lappend tables [split $values ,]
  }
  set slews 0.0
  if {$template ne "scalar"} {
    set index_pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}
    regexp [string map [list NAME $template] $index_pattern] $text -> index
    set slews [split $index ,]
  }
  return [list $slews {*}$tables]
}

proc interpolate {xs ys x} {
  if {[llength $xs] == 1 || $x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

proc rise_slew {pin scene} {
  with_output_to_variable text [list report_slews -scene $scene $pin]
  if {[regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
    return $slew
  }
  return 0.0
}

proc report_clock_arrivals {file_name} {
  set file [open $file_name w]
  set_mode func
  foreach scene_corner $::corners {
    set scene func_$scene_corner
    foreach clock {clk fabric_clk} {
      set registers {}
      set tiles {}
      set srams {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [rise_arrival $pin $scene $clock]
        if {$arrival eq ""} {
          continue
        }
        set cell [get_property [$pin instance] ref_name]
        if {$cell eq "cbc_tile"} {
          lappend tiles [list [get_full_name $pin] $arrival]
        } elseif {[string match RM_IHPSG13* $cell]} {
          lappend srams [list [get_full_name $pin] $arrival]
        } else {
          lappend registers $arrival
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set registers [lsort -real $registers]
      set low [lindex $registers 0]
      set high [lindex $registers end]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts $file [format "%s %s: %d top registers, latency %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
        $scene_corner $clock [llength $registers] $low $high $mean [expr {$high - $low}]]
      set tree [tile_tree $scene_corner]
      foreach entry [concat $tiles $srams] {
        lassign $entry pin arrival
        if {[string match */clk $pin] && [llength $tree] == 3} {
          lassign $tree slews earliest latest
          set slew [rise_slew [get_pins $pin] $scene]
          set first [expr {$arrival + [interpolate $slews $earliest $slew]}]
          set last [expr {$arrival + [interpolate $slews $latest $slew]}]
          set low [expr {min($low, $first)}]
          set high [expr {max($high, $last)}]
          puts $file [format "  %-40s pin %.3f ns, its flip-flops %.3f to %.3f ns" $pin $arrival $first $last]
        } else {
          puts $file [format "  %-40s pin %.3f ns" $pin $arrival]
        }
      }
      if {[llength $tiles] > 0} {
        puts $file [format "  block, tiles' flip-flops included: %.3f to %.3f ns, spread %.3f ns" \
          $low $high [expr {$high - $low}]]
      }
    }
  }
  close $file
}
