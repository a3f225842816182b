# Flat timing of the block at one corner and mode (CORNER, MODE), and the tile's Liberty view against it

set view_difference_max 0.050

set corner $::env(CORNER)
set mode $::env(MODE)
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

# The constraints pick their mode from SIGNOFF_MODE, as at sign-off.
proc load_constraints {} {
    set ::env(SIGNOFF_MODE) $::mode
    set ::env(SIGNOFF_CORNER) $::corner
    read_sdc constraints/cbc_top.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(TIMING_HOOK)]} {
        source $::env(TIMING_HOOK)
    }
}

# Paths from or to a block port are left out everywhere. Their budgets
# count from the mean clock arrival at the top's own registers, and in a
# flat run that mean would take in every tile flip-flop. The top's
# sign-off times them.
proc is_port_path {path} {
    expr {[get_property [get_property $path startpoint] is_port]
          || [get_property [get_property $path endpoint] is_port]}
}

# Worst path of each endpoint that is no port path, worst first
proc register_paths {delay args} {
    set kept {}
    foreach path [find_timing_paths -path_delay $delay -endpoint_path_count 3 -sort_by_slack {*}$args] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![is_port_path $path] && ![dict exists $kept $endpoint]} {
            dict set kept $endpoint $path
        }
    }
    return [dict values $kept]
}

# Worst setup and hold slack through each tile pin but clk
proc boundary_slacks {tiles} {
    set slacks {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set name [get_full_name $pin]
            if {[string match */clk $name]} {
                continue
            }
            foreach delay {max min} {
                foreach path [find_timing_paths -through $pin -path_delay $delay \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
                    if {![is_port_path $path]} {
                        dict set slacks [list $name $delay] [get_property $path slack]
                        break
                    }
                }
            }
        }
    }
    return $slacks
}

source [file join [file dirname [info script]] block_timing.tcl]

proc main {} {
    global corner mode kit cell_suffix sram_suffix

    # Inputs
    set names {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF}
    lappend names TILE_VIEW
    foreach name $names {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            error "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
        }
    }
    if {![info exists ::env(WORK_DIR)]} {
        error "no WORK_DIR for the netlist copies"
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib

    # Top with the tile's Liberty view
    read_liberty $::env(TILE_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design cbc_top
    load_constraints
    read_spef $::env(TOP_SPEF)
    set view_slacks [boundary_slacks [tile_instances]]

    # Flat block. Timers differ in whether a module or a Liberty cell of
    # the same name wins a link, so the tile's module is renamed in copies
    # of both netlists and cannot meet the view.
    file mkdir $::env(WORK_DIR)
    foreach {name from to count} {
        TILE_NETLIST "module cbc_tile (" "module cbc_tile_netlist (" 1
        TOP_NETLIST " cbc_tile u_tile_" " cbc_tile_netlist u_tile_" 6
    } {
        set source [open $::env($name)]
        set text [read $source]
        close $source
        set found [regsub -all -- "***=$from" $text $to text]
        if {$found != $count} {
            error "$::env($name) holds $found of '$from', not $count"
        }
        set copy [file join $::env(WORK_DIR) [string tolower $name].v]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        read_verilog $copy
    }
    link_design cbc_top
    set tiles [tile_instances]
    if {[llength $tiles] != 6 || [llength [get_cells [lindex $tiles 0]/*]] < 1000} {
        error "the flat netlist has [llength $tiles] tile instances, or they hold no cells"
    }
    load_constraints
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }

    foreach delay {max min} {
        set check [dict get {max setup min hold} $delay]
        set failing [register_paths $delay -group_path_count 1000000 -slack_max 0.0]
        set worst [lindex $failing 0]
        if {$worst eq ""} {
            set worst [lindex [register_paths $delay -group_path_count 2000] 0]
        }
        if {$worst eq ""} {
            error "no $check path in $mode mode"
        }
        set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
        set slack [get_property $worst slack]
        judge [expr {$slack >= 0.0}] [format "flat %s %s %s: worst slack %.3f ns (%s to %s), total %.3f ns over %d endpoints" \
            $mode $corner $check $slack [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] $total [llength $failing]]
    }

    # Views against flat, pin by pin
    set flat_slacks [boundary_slacks $tiles]
    set compared 0
    set beyond 0
    set worst_difference 0.0
    set worst_key ""
    set unmatched {}
    set counts {max 0 min 0}
    set offsets {max 0.0 min 0.0}
    dict for {key flat} $flat_slacks {
        if {![dict exists $view_slacks $key]} {
            lappend unmatched $key
            continue
        }
        incr compared
        set delay [lindex $key 1]
        set offset [expr {[dict get $view_slacks $key] - $flat}]
        dict incr counts $delay
        dict set offsets $delay [expr {[dict get $offsets $delay] + $offset}]
        if {abs($offset) > $::view_difference_max} {
            incr beyond
        }
        if {abs($offset) > $worst_difference} {
            set worst_difference [expr {abs($offset)}]
            set worst_key $key
        }
    }
    set view_only [lmap key [dict keys $view_slacks] {
        if {[dict exists $flat_slacks $key]} {
            continue
        }
        set key
    }]

    # Every compared pin, for a look at where the view departs
    set table [open [file join $::env(WORK_DIR) views_${mode}_$corner.tsv] w]
    puts $table "pin\tcheck\tview_ns\tflat_ns"
    dict for {key flat} $flat_slacks {
        if {[dict exists $view_slacks $key]} {
            puts $table [format "%s\t%s\t%.4f\t%.4f" [lindex $key 0] [dict get {max setup min hold} [lindex $key 1]] \
                [dict get $view_slacks $key] $flat]
        }
    }
    close $table

    if {$worst_key ne ""} {
        lassign $worst_key pin delay
        puts [format "INFO views %s %s: worst at %s (%s), view %.3f ns, flat %.3f ns" $corner $mode $pin \
            [dict get {max setup min hold} $delay] [dict get $view_slacks $worst_key] [dict get $flat_slacks $worst_key]]
    }
    foreach delay {max min} {
        if {[dict get $counts $delay]} {
            puts [format "INFO views %s %s: mean %s slack of the view less the flat one %+.1f ps over %d pins" $corner $mode \
                [dict get {max setup min hold} $delay] \
                [expr {1000 * [dict get $offsets $delay] / [dict get $counts $delay]}] [dict get $counts $delay]]
        }
    }
    judge [expr {$compared > 0 && $worst_difference <= $::view_difference_max}] \
        [format "views %s %s: worst difference %.1f ps over %d crossing paths, %d beyond the limit of %.0f ps" \
            $corner $mode [expr {1000 * $worst_difference}] $compared $beyond [expr {1000 * $::view_difference_max}]]
    judge [expr {![llength $unmatched]}] \
        "views $corner $mode: [llength $unmatched] crossing paths have no arc in the view [lrange $unmatched 0 3]"

    # A check of the view with no flat path only adds pessimism at the top,
    # such as a scan pin that case analysis turns off in func mode.
    if {[llength $view_only]} {
        puts "INFO views $corner $mode: [llength $view_only] checks of the view have no flat path, such as [lrange $view_only 0 1]"
    }
}

if {[catch main message]} {
    puts "FAIL flat timing $mode $corner: $message"
    exit 1
}
puts "[expr {$failures ? "FAIL" : "PASS"}] flat timing $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
