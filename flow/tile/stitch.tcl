# cbc_tile scan chains, stitched by location after global placement

set_thread_count 4

set build $::env(TILE_BUILD)
read_db $build/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Snake order
# Items are {name x y}. They are cut into an odd number of bands of y, from
# south to north, and each band is taken by x, west to east in the first
# band and turning at the end of each, so the order starts in the
# southwest and ends in the northeast. The band height balances the run
# along x against the zigzag in y, about sqrt(3 height width / count).
proc snake_order {items} {
    set ys [lmap item $items { lindex $item 2 }]
    set xs [lmap item $items { lindex $item 1 }]
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max($top - $bottom, 1)}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set pitch [expr {sqrt(3.0 * $height * $width / [llength $items])}]
    set bands [expr {max(1, int(round($height / $pitch)))}]
    if {$bands % 2 == 0} {
        incr bands
    }
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set row {}
        foreach item $items {
            set index [expr {min($bands - 1, int(([lindex $item 2] - $bottom) * $bands / ($height + 1)))}]
            if {$index == $band} {
                lappend row $item
            }
        }
        if {$band % 2 == 0} {
            lappend order {*}[lsort -integer -index 1 $row]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $row]
        }
    }
    return $order
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

proc new_cell {block master name location} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend flops [list [$inst getName] {*}[center $inst]]
    }
}
set count [llength $flops]
puts "scan flip-flops: $count"

# Chains by band of y
# Chain 0 takes the northern quarter of the flip-flops and chain 3 the
# southern one, each as a snake of its own. The long wire from a southern
# chain back to the pins is the one from scan_in, which functional timing
# never sees.
set by_height [lsort -integer -decreasing -index 2 $flops]
set chain_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend chain_order [snake_order [lrange $by_height $first $last]]
}

# Scan ports
# scan_out is tied low by synthesis. Its buffer is kept as the port buffer
# and the tie cell goes.
set die [$block getDieArea]
set east_x [expr {[$die xMax] - 20 * $dbu}]
set west_x [expr {[$die xMin] + 20 * $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]

for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_order $chain]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_y [[$in_port getBBox] yMin]
    set out_y [[$out_port getBBox] yMin]

    # Input buffer at the west pin
    set in_buffer [new_cell $block sg13g2_buf_2 scan_in_buffer_$chain [list $west_x $in_y]]
    [$in_buffer findITerm A] connect [$in_port getNet]
    set previous [new_net $block scan_in_buffered_$chain]
    [$in_buffer findITerm X] connect $previous

    # Flip-flops, Q to the next SCD
    foreach item $order {
        set inst [$block findInst [lindex $item 0]]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net $block "[lindex $item 0]_scan_q"]
            $output connect $previous
        }
    }

    # Lockup latch
    # It is transparent while clk is low, so scan_out changes on the falling
    # edge and the next tile's first flip-flop gets half a cycle of hold. It
    # stands beside the last flip-flop, whose Q may be a functional path.
    lassign [lrange [lindex $order end] 1 2] last_x last_y
    set latch [new_cell $block sg13g2_dllrq_1 scan_lockup_$chain [list $last_x $last_y]]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock
    set tie [new_cell $block sg13g2_tiehi scan_lockup_tie_$chain [list $last_x $last_y]]
    set tie_net [new_net $block scan_lockup_reset_n_$chain]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set latch_net [new_net $block scan_lockup_q_$chain]
    [$latch findITerm Q] connect $latch_net

    # Output gate
    # In functional mode the latch's falling-edge launch cannot meet the
    # 3.5 ns output budget of scan_out, which the RTL holds low anyway. An
    # AND with scan_en keeps scan_out at 0 there, so the path is cut by case
    # analysis and the functional outputs equal the RTL's.
    set gate [new_cell $block sg13g2_and2_1 scan_out_gate_$chain [list $last_x $last_y]]
    [$gate findITerm A] connect $latch_net
    [$gate findITerm B] connect $scan_enable
    set gate_net [new_net $block scan_out_gated_$chain]
    [$gate findITerm X] connect $gate_net

    # Port buffer, taken from the tied-off output
    set port_net [$out_port getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set old_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $gate_net
    $port_buffer setLocation $east_x $out_y
    $port_buffer setPlacementStatus PLACED

    # Drop the tie-off, and any buffer behind it, once nothing reads it
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {$master in {sg13g2_tielo sg13g2_tiehi}} {
            set next NULL
        } else {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Every scan flip-flop stitched and enabled
# SCE has to reach scan_en through buffers and pairs of inverters only.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

proc from_scan_enable {net} {
    set inverted 0
    while {[$net getName] ne "scan_en"} {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {!$inverted}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
        error "[$inst getName] has no scan input"
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![from_scan_enable $net]} {
        error "[$inst getName] has SCE off scan_en"
    }
}

set tree_cells 0
set widest 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $tree_cells buffers and inverters, fanout at most $widest"

# Chain order for the shift simulation
set reset_register u_chain_node.reset_n_q\$_DFF_P_
set chain_file [open $build/scan_chains.txt w]
set found 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    set length 0
    set previous ""
    foreach item [lindex $chain_order $chain] {
        puts $chain_file "$chain $position [string map {\\ {}} [lindex $item 0]]"
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $item 1] - [lindex $previous 1])
                + abs([lindex $item 2] - [lindex $previous 2])}]
        }
        set previous $item
        if {[lindex $item 0] eq $reset_register} {
            puts "chain reset register: chain $chain, position $position"
            set found 1
        }
        incr position
    }
    puts [format "chain %d: %d flip-flops, %.0f um between them" $chain $position \
        [expr {double($length) / $dbu}]]
}
close $chain_file
if {!$found} {
    error "the chain reset register $reset_register is in no chain"
}

write_db $build/stitched.odb
