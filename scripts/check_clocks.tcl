# Clock latency and skew of the routed tile and of the flat block, at one corner (CORNER)

set tile_latency_min 1.4
set tile_latency_max 1.9
set tile_skew_max 0.5
set block_latency_max 4.6
set block_skew_max 0.8

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set failures 0

proc judge {ok message} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr ::failures
    }
}

# Latest rising arrival at the clock pin of every flip-flop on clk, and the
# flip-flops that no clock reaches. Only the kit's flip-flops count: the
# SRAMs are no sinks, and the lockup latches close on the other edge.
proc flop_arrivals {} {
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {![llength $clocks] || ("clk" in $clocks && ![string is double -strict $arrival])} {
            lappend unclocked [get_full_name $pin]
        } elseif {"clk" in $clocks} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return [list $arrivals $unclocked]
}

proc spread {arrivals} {
    set values [dict values $arrivals]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

source [file join [file dirname [info script]] block_timing.tcl]

proc main {} {
    global corner kit cell_suffix sram_suffix

    # Inputs
    foreach name {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            error "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
        }
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
    read_verilog $::env(TILE_NETLIST)

    # Tile alone, from its clk pin
    link_design cbc_tile
    load_clock_constraints constraints/cbc_tile.sdc $corner
    read_spef $::env(TILE_SPEF)
    lassign [flop_arrivals] arrivals unclocked
    if {![dict size $arrivals]} {
        error "no flip-flop of cbc_tile is clocked by clk"
    }
    judge [expr {![llength $unclocked]}] \
        "tile $corner: [dict size $arrivals] flip-flops clocked, [llength $unclocked] without a clock arrival [lrange $unclocked 0 2]"
    lassign [spread $arrivals] early late
    set window [format "%.3f to %.3f ns" $early $late]
    if {$corner eq "slow"} {
        judge [expr {$early >= $::tile_latency_min && $late <= $::tile_latency_max}] \
            "tile $corner: latency from clk pin $window (limits $::tile_latency_min to $::tile_latency_max)"
    } else {
        puts "INFO tile $corner: latency from clk pin $window (judged at the slow corner only)"
    }
    judge [expr {$late - $early <= $::tile_skew_max}] \
        [format "tile %s: skew %.3f ns (limit %.1f)" $corner [expr {$late - $early}] $::tile_skew_max]

    # Flat block, from the clk port
    set tiles [load_flat_block $corner $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)]
    lassign [flop_arrivals] arrivals unclocked
    judge [expr {![llength $unclocked]}] \
        "block $corner: [dict size $arrivals] flip-flops clocked, [llength $unclocked] without a clock arrival [lrange $unclocked 0 2]"
    lassign [spread $arrivals] early late
    judge [expr {$late <= $::block_latency_max}] \
        [format "block %s: latency from clk port %.3f to %.3f ns (limit %.1f)" $corner $early $late $::block_latency_max]
    judge [expr {$late - $early <= $::block_skew_max}] \
        [format "block %s: skew %.3f ns (limit %.1f)" $corner [expr {$late - $early}] $::block_skew_max]

    # Where the extremes sit, top or tile by tile
    foreach group [concat top $tiles] {
        set values {}
        dict for {pin arrival} $arrivals {
            set owner [expr {[string match u_tile_*/* $pin] ? [lindex [split $pin /] 0] : "top"}]
            if {$owner eq $group} {
                lappend values $arrival
            }
        }
        if {[llength $values]} {
            puts [format "INFO block %s: %-8s %5d flip-flops, %.3f to %.3f ns" $corner $group \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

if {[catch main message]} {
    puts "FAIL clocks $corner: $message"
    exit 1
}
puts "[expr {$failures ? "FAIL" : "PASS"}] clocks $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
