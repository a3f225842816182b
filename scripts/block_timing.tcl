# Procedures shared by the timing checks of the block

# The six tile instances, by their cell. Other cells may share the prefix
# (tie cells beside a tile).
proc tile_instances {} {
    set tiles {}
    foreach instance [get_cells u_tile_*] {
        if {[string match cbc_tile* [get_property $instance ref_name]]} {
            lappend tiles [get_full_name $instance]
        }
    }
    return [lsort $tiles]
}

# Clock timing in func mode with the tree propagated. The OCV derates are
# removed, so latency and skew are those that the tree was built to.
proc load_clock_constraints {sdc corner} {
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_CORNER) $corner
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
}

# The flat block from its routed netlists and parasitics, for clock timing.
# The tile is read again because a link may use up the modules read before
# it. Returns the tile instances.
proc load_flat_block {corner tile_netlist tile_spef top_netlist top_spef} {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design cbc_top
    load_clock_constraints constraints/cbc_top.sdc $corner
    read_spef $top_spef
    set tiles [tile_instances]
    if {[llength $tiles] != 6 || [llength [get_cells [lindex $tiles 0]/*]] < 1000} {
        error "the flat netlist has [llength $tiles] tile instances, or they hold no cells"
    }
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    return $tiles
}
