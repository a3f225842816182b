# Worst slack into the registers of the strip under the notch, slow corner

set results $::env(TOP_RESULTS)
set ::env(CORNERS) "slow fast"
source flow/top/libraries.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_modes $::env(TOP_SDC)
define_scenes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# Notch corner from the TopMetal1 obstruction
set block [ord::get_db_block]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1"} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$notch eq {}} {
  error "no notch obstruction on TopMetal1"
}
lassign $notch notch_x notch_y

# Flip-flops east of the notch edge and below it
set pins {}
set clocks {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $notch_x && $y < $notch_y} {
    lappend pins [get_pins [$inst getName]/D]
    lappend clocks [get_pins [$inst getName]/CLK]
    incr count
  }
}
if {$count == 0} {
  error "no flip-flops in the strip"
}
puts "$count flip-flops in the strip"
foreach scene {func_slow func_fast} {
  foreach kind {max min} {
    foreach direction {-to -from} ends [list $pins $clocks] {
      set path [lindex [find_timing_paths -path_delay $kind -scenes $scene $direction $ends -sort_by_slack] 0]
      puts [format "strip %s %s %s the strip: worst slack %.3f ns, %s to %s" $scene \
        [dict get {max setup min hold} $kind] [string range $direction 1 end] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
