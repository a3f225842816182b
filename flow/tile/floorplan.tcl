# cbc_tile floorplan: outline, rows, tracks and pins

set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(TILE_NETLIST)
link_design cbc_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_like {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline
# Scan flip-flops, the clock tree, hold buffers and repair add about 23% to
# the synthesized area (run 3 grew 23.1% from synthesis to the routed tile),
# and that total fills 58% of the core. The die is twice
# as tall as wide, and its width is a multiple of 3.36 um so that both
# edges fall on the 0.48 um and 0.42 um track grids.
set core_area [expr {$cell_area * 1.23 / 0.58}]
set margin_x 9.60
set margin_y 7.56

# (w - 2 margin_x) (2 w - 2 margin_y) = core_area, solved for w
set b [expr {-(4.0 * $margin_x + 2.0 * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set width [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set width [format %.2f [expr {round($width / 3.36) * 3.36}]]
set height [format %.2f [expr {2 * $width}]]
puts [format "cell area %.0f um2, core target %.0f um2, die %s x %s um" \
    $cell_area $core_area $width $height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# Tracks
# The kit's own tracks miss the cells' pin grid. These match the rows
# (3.78 um = 9 x 0.42) and the sites (0.48 um).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# West and east pins
# Each west pin has its east partner at the same height, so every hop
# across a channel is one straight Metal3 wire. They fill the upper 150 um
# from 10 um below the north edge down, 3 tracks apart.
set partner {chain_in_ chain_out_ rsp_out_ rsp_in_ scan_in scan_out}
set west {}
foreach pattern {chain_in_* rsp_out_* scan_in*} {
    lappend west {*}[ports_like $block $pattern]
}

set track [expr {int(($height - 10.0) / 0.42)}]
foreach name $west {
    set east [string map $partner $name]
    if {[$block findBTerm $east] eq "NULL"} {
        error "no east partner $east for west pin $name"
    }
    set pin_y [expr {$track * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list 0 $pin_y] -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list $width $pin_y] -force_to_die_boundary
    incr track -3
}
if {$pin_y < $height - 150.0} {
    error "west and east pins reach below the upper 150 um"
}

# North pins
# clk sits at the middle. The DAC lane goes west of it and the test
# controls east, 2 tracks apart, with 4.8 um clear on each side of clk.
set clock_x [expr {round($width / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x $height] -force_to_die_boundary

set lane {}
foreach pattern {dac_word* dac_channel*} {
    lappend lane {*}[ports_like $block $pattern]
}
set pin_x [expr {$clock_x - 4.8}]
foreach name $lane {
    place_pin -pin_name $name -layer Metal2 -location [list $pin_x $height] -force_to_die_boundary
    set pin_x [expr {$pin_x - 0.96}]
}

set pin_x [expr {$clock_x + 4.8}]
foreach name {scan_en test_mode test_rst_n} {
    place_pin -pin_name $name -layer Metal2 -location [list $pin_x $height] -force_to_die_boundary
    set pin_x [expr {$pin_x + 0.96}]
}

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "port [$bterm getName] has no place"
    }
}

write_db $::env(TILE_BUILD)/floorplan.odb
