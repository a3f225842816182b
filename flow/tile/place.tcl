# cbc_tile placement

set_thread_count 4

set build $::env(TILE_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $build/pdn.odb

# Both modes at the slow corner
# The constraints pick their mode from SIGNOFF_MODE, as at sign-off.
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode constraints/cbc_tile.sdc
    define_scene ${mode}_slow -mode $mode -liberty sg13g2_stdcell_slow_1p08V_125C
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Cells for repair
# Flip-flops and latches come only from synthesis and the scan swap, and
# clock gates only from the RTL.
set_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
}

# Global placement
# If timing-driven placement fails, the run goes on without it and the log
# says so.
set density 0.65
if {[catch {global_placement -timing_driven -density $density} message]} {
    puts "timing-driven global placement failed, placing without it: $message"
    global_placement -density $density
}

# Port buffers and electrical repair
# The cells stay where global placement left them. Legalizing waits until
# the scan chains are stitched.
estimate_parasitics -placement
buffer_ports
repair_design

write_db $build/placed.odb
write_def $build/placed.def

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_design_area

proc report_long_paths {scene file} {
    set report [open $file w]
    puts $report [format "%-8s %-5s %-50s %s" slack depth startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 30 \
            -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            lappend cells [file dirname [get_full_name [get_property $point pin]]]
        }
        set cells [lsort -unique $cells]
        set depth [llength [lsearch -all -inline -not -exact $cells .]]
        set depth [expr {$depth - ([file dirname $start] ne ".") - ([file dirname $end] ne ".")}]
        puts $report [format "%-8.3f %-5d %-50s %s" [get_property $path slack] $depth $start $end]
    }
    close $report
}

proc report_scene_slack {scene summary} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set worst [get_property [lindex [find_timing_paths -path_delay max -scenes $scene \
            -sort_by_slack] 0] slack]
    }
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $scene \
        -sort_by_slack] 0] slack]
    set line [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold before repair %.3f ns" \
        $scene $worst $total $hold]
    puts $line
    puts $summary $line
}

set summary [open $build/reports/place_summary.txt w]
foreach mode {func shift} {
    report_scene_slack ${mode}_slow $summary
    report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -fields {fanout} \
        > $build/reports/place_${mode}_paths.rpt
    report_long_paths ${mode}_slow $build/reports/place_${mode}_long.rpt
}
close $summary
