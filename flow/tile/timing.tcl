# Libraries, modes, scenes and cell bars of the stages after placement

# Libraries and wire values
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set libraries {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
foreach {name library} $libraries {
    if {$name in $scene_corners} {
        read_liberty $kit/lib/$library.lib
    }
}

# One mode for each mode and corner
# The constraints take their hold budget on the hop outputs from the
# corner's role, so each corner reads them into a mode of its own.
proc read_scenes {} {
    foreach mode {func shift} {
        foreach corner $::scene_corners {
            set ::env(SIGNOFF_MODE) $mode
            set ::env(SIGNOFF_ROLE) [expr {$corner eq "fast" ? "fast" : "slow"}]
            read_sdc -mode ${mode}_$corner constraints/cbc_tile.sdc
        }
    }
    unset ::env(SIGNOFF_MODE) ::env(SIGNOFF_ROLE)
}

proc define_scenes {} {
    foreach mode {func shift} {
        foreach corner $::scene_corners {
            define_scene ${mode}_$corner -mode ${mode}_$corner \
                -liberty [dict get $::libraries $corner]
        }
    }
}

# Wires
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
}

# Cells for repair
# The scan flip-flop, the lockup latch and the clock gate are placed only
# by synthesis and the scan stages.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
}

# Worst and total negative slack of a scene, setup and hold
proc slack_line {scene} {
    set line $scene
    foreach {side label} {max setup min hold} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene \
                -sort_by_slack] 0] slack]
        }
        append line [format ", %s WNS %.3f ns, TNS %.3f ns" $label $worst $total]
    }
    return $line
}

proc report_slack {scenes file} {
    set summary [open $file w]
    foreach scene $scenes {
        set line [slack_line $scene]
        puts $line
        puts $summary $line
    }
    close $summary
}

# Clock arrival at every edge-triggered register, midway between early and
# late, in ns
proc clock_arrivals {scene} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

proc mean_latency {scene} {
    set arrivals [clock_arrivals $scene]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc latency_line {scene} {
    set arrivals [clock_arrivals $scene]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%s: clock latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns over %d registers" \
        $scene $low $high $mean [expr {$high - $low}] [llength $arrivals]
}
