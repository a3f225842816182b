# cbc_top floorplan: L-shaped placement region above the tile row

set_thread_count 4

# Views and netlist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist
# The flow platform's technology LEF, which sign-off reads too: the kit's
# own names its TopVia rules differently, and a DEF made with it cannot be
# read against the platform's.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_cell.lef
read_lef $::env(TILE_LEF)
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(TOP_NETLIST)
link_design cbc_top

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Site grid
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} {
    break
  }
}
set x_pitch [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Macros
set tiles [instances_of cbc_tile]
set srams [instances_of $sram_cell]
if {[llength $tiles] != 6 || [llength $srams] != 4} {
  error "expected 6 tiles and 4 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Widths along the tile row
set channel [snap_up 15.0 $x_pitch]
set west_margin [snap_up 60.0 $x_pitch]
set edge_margin_x [snap_up 15.0 $x_pitch]
set edge_margin_y [snap_up 15.0 $row_height]
set die_width [expr {$west_margin + 6 * $tile_width + 5 * $channel + $edge_margin_x}]
# The notch edge lies on a global routing cell edge (15 tracks), so the
# pins beside it fall in a cell that the obstruction leaves whole. On a
# split cell the router counted the pins' own wires as overflow.
set notch_x [snap_down [expr {$die_width / 2}] [expr {15 * $x_pitch}]]
set core_left $edge_margin_x
set core_right [expr {$die_width - $edge_margin_x}]

# Heights above the tile row
# The serializer's corner starts 60 um above the tiles' top edge, and the
# notch's lower edge stays on a Metal3 track at or below that. The strip
# keeps only whole rows whose top rail leaves room for its via stack up to
# TopMetal1 below the notch: a TopVia1 cut with its TopMetal1 enclosure
# and TopMetal1's spacing to the obstruction. A rail closer than that loses
# its stacks on the east half and is fed only from the west region, 2 mm away.
set track_y 0.42
set tile_y $edge_margin_y
set tile_top [expr {$tile_y + $tile_height}]
set region_bottom [expr {$tile_y + [snap_up $tile_height $row_height]}]
set notch_y [snap_down [expr {$tile_top + 60.0}] $track_y]
set rail_clearance [expr {1.64 + 0.21 + 0.42 + 2 * $track_y}]
set strip_height [snap_down [expr {$notch_y - $rail_clearance - $region_bottom}] $row_height]
set strip_top [expr {$region_bottom + $strip_height}]
puts [format "Notch %.2f um above the tiles, strip of %d rows, top rail %.2f um below the notch" \
  [expr {$notch_y - $tile_top}] [expr {round($strip_height / $row_height)}] [expr {$notch_y - $strip_top}]]

# The region is sized for 52% after the clock tree and repair, which add
# about 17% to the cell area. Flip-flops count as their scan twins, which
# the next stage puts in, because they are most of the top's area.
set flop_growth [expr {[master_area [$db findMaster sg13g2_sdfrbpq_1]] \
  - [master_area [$db findMaster sg13g2_dfrbpq_1]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
      set cell_area [expr {$cell_area + $flop_growth}]
    }
  }
}
set sram_area [expr {4 * $sram_width * $sram_height}]
set target_area [expr {($cell_area * 1.17 + $sram_area) / 0.52}]
set west_width [expr {$notch_x - $core_left}]
set strip_width [expr {$core_right - $notch_x}]
set region_height [expr {($target_area - $strip_width * $strip_height) / $west_width}]
# Above the strip, the notch edge carries clk and the DAC bus at two tracks
# a pin before the SRAM row and its halo begin.
set notch_pin_span [expr {([llength [ports_matching {clk dac_*}]] + 5) * 2 * 0.42}]
set least_height [expr {$strip_height + $notch_pin_span + 10.0 + $sram_height}]
if {$region_height < $least_height} {
  puts [format "Region height %.1f um is raised to %.1f um for the notch pins and the SRAM row." \
    $region_height $least_height]
  set region_height $least_height
}
set core_top [expr {$region_bottom + [snap_up $region_height $row_height]}]
set die_height [expr {$core_top + $edge_margin_y}]

puts [format "Cell area with scan %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, region %.2f um tall" \
  $cell_area $sram_area $die_width $die_height [expr {$core_top - $region_bottom}]]

# Die and core
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $edge_margin_y $core_right $core_top]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tile row along the south edge
set index 0
foreach tile $tiles {
  set x [expr {$west_margin + $index * ($tile_width + $channel)}]
  place_inst -name [$tile getName] -origin [list $x $tile_y] -orientation R0 -status FIRM
  incr index
}

# SRAM row along the north edge of the west region, in two pairs
# The row runs up to 2.4 um from the notch, and the gap between the pairs
# takes what is left, at most 100 um.
set pair_spacing [snap_up 10.0 $x_pitch]
set row_width [expr {$notch_x - 2.4 - $core_left}]
set pair_gap [snap_down [expr {$row_width - 4 * $sram_width - 2 * $pair_spacing}] $x_pitch]
if {$pair_gap > 100.0} {
  set pair_gap [snap_down 100.0 $x_pitch]
}
set gap_pins [llength [ports_matching {fabric_clk fabric_rst_n cfg_*}]]
if {$pair_gap < $x_pitch * ($gap_pins + 8)} {
  error [format "SRAM row does not fit: %.2f um between the pairs for %d pins" $pair_gap $gap_pins]
}
set sram_y [expr {$core_top - [snap_up $sram_height $row_height]}]
set x $core_left
foreach sram $srams step [list $pair_spacing $pair_gap $pair_spacing 0] {
  place_inst -name [$sram getName] -origin [list $x $sram_y] -orientation R0 -status FIRM
  set x [expr {$x + $sram_width + $step}]
}
set gap_left [expr {$core_left + 2 * $sram_width + $pair_spacing}]
puts [format "SRAM pairs %.2f um apart, gap from x = %.2f um" $pair_gap $gap_left]

# Rows only in the west region and the strip
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [microns [$box yMin]]
  if {$row_y < $region_bottom - 0.001} {
    odb::dbRow_destroy $row
  } elseif {$row_y + $row_height > $strip_top + 0.001} {
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {round(($notch_x - $core_left) / $x_pitch)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}
# Keep 10 um under the SRAMs free for their pins' wiring, and drop row
# pieces too narrow to reach a TopMetal1 strap of each net.
cut_rows -halo_width_x 2.0 -halo_width_y 10.0 -row_min_width 30.0

# Notch: no cells, no wires, no grid
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
set tech [$db getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# Pins
# Lays pins side by side along a line, from start in steps of pitch, taking
# the layers in turn.
proc place_pin_line {names layers direction x y pitch args} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] {*}$args
    incr index
    if {$direction eq "up"} {
      set y [expr {$y + $pitch}]
    } else {
      set x [expr {$x + $pitch}]
    }
  }
}

# West edge: ADC, resets and scan inputs, centred between the tile row and the SRAMs
set west_pins [ports_matching {adc_* rst_n scan_en test_mode scan_in*}]
set pitch [expr {4 * $track_y}]
set span [expr {([llength $west_pins] - 1) * $pitch}]
set y [snap_down [expr {($region_bottom + $sram_y - $span) / 2}] $track_y]
place_pin_line $west_pins Metal3 up 0 $y $pitch -force_to_die_boundary

# North edge in the SRAM gap: configuration and fabric side. Metal2 and
# Metal4 take turns, so the 70 pins need only half the gap.
set north_pins [ports_matching {fabric_clk fabric_rst_n cfg_*}]
set span [expr {([llength $north_pins] - 1) * $x_pitch}]
set x [snap_down [expr {$gap_left + ($pair_gap - $span) / 2}] $x_pitch]
place_pin_line $north_pins {Metal2 Metal4} right $x $die_height $x_pitch -force_to_die_boundary

# Notch edge: clk at the inner corner, the DAC bus above it. These pins lie
# inside the die, one Metal3 spacing west of the notch's obstruction, and
# must end below the SRAM row's halo. Metal3 is the only horizontal signal
# layer, so the pins take the widest pitch that fits, up to four tracks: at
# two tracks the gcells beside them overflowed in global routing.
set pin_length 1.2
set notch_pins [concat clk [ports_matching {dac_*}]]
set y [snap_up [expr {$notch_y + 2.0}] $track_y]
set pitch 0.0
foreach tracks {4 3 2} {
  if {$y + [llength $notch_pins] * $tracks * $track_y <= $sram_y - 10.0} {
    set pitch [expr {$tracks * $track_y}]
    break
  }
}
if {$pitch == 0.0} {
  error "the notch edge below the SRAMs is too short for [llength $notch_pins] pins"
}
puts [format "Notch pins %.2f um apart" $pitch]
place_pin_line $notch_pins Metal3 up [expr {$notch_x - 0.24 - $pin_length / 2}] $y $pitch \
  -pin_size [list $pin_length 0.2]

# East edge beside tile 5, in the strip below the notch
set east_pins [ports_matching {scan_out*}]
set y [snap_up [expr {$region_bottom + $strip_height / 2 - 4 * $track_y}] $track_y]
place_pin_line $east_pins Metal3 up $die_width $y [expr {2 * $track_y}] -force_to_die_boundary

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $::env(TOP_RESULTS)/floorplan.odb
write_def $::env(TOP_RESULTS)/floorplan.def
