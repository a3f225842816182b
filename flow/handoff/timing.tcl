# Timing of one mode and corner from the hand-off files alone

namespace eval handoff {
    variable failures 0
}

proc handoff::judge {ok message} {
    variable failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
    if {!$ok} {
        incr failures
    }
}

# The settings are local to main because the constraints run at global level.
proc handoff::main {} {
    set design $::env(CHECK_DESIGN)
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc $::env(CHECK_SDC)

    # Inputs
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$::env(CHECK_LEFS)]
    set liberty [dict get $::env(CHECK_LIBERTY) $corner]
    set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    foreach file [concat $lefs $liberty [list $::env(CHECK_NETLIST) $spef $sdc]] {
        if {![file isfile $file]} {
            error "missing $file"
        }
    }

    # What the constraints must hold, and must not
    # A line that sources a file or reads the environment would need the
    # sign-off's port budget script or our own settings at the receiving end.
    set source [open $sdc]
    set text [read $source]
    close $source
    regsub -all {\\\n\s*} $text " " text
    set lines [split $text "\n"]
    set outside [lsearch -all -inline -regexp $lines {^\s*[^#].*(\msource\M|::env|\menv\(|getenv|\[exec\M|at_mean_arrival|mean_clock_arrival)}]
    judge [expr {![llength $outside]}] [string trim \
        "$design $mode sdc: [llength $outside] lines need files or settings from elsewhere [string trim [lindex $outside 0]]"]
    set missing {}
    foreach {label pattern} {
        clocks              {^create_clock }
        "propagated clocks" {^set_propagated_clock }
        "setup uncertainty" {^set_clock_uncertainty -setup }
        "hold uncertainty"  {^set_clock_uncertainty -hold }
        "case analysis"     {^set_case_analysis }
        "early derate"      {^set_timing_derate -early }
        "late derate"       {^set_timing_derate -late }
        "input budgets"     {^set_input_delay .*-reference_pin }
        "output budgets"    {^set_output_delay .*-reference_pin }
        "max delays"        {^set_max_delay -ignore_clock_latency }
        "hold false paths"  {^set_false_path -hold }
        "driving cells"     {^set_driving_cell }
        loads               {^set_load }
    } {
        if {![llength [lsearch -all -regexp $lines $pattern]]} {
            lappend missing $label
        }
    }
    judge [expr {![llength $missing]}] "$design $mode sdc: [expr {[llength $missing] ? "no [join $missing {, }]" : "all kinds of constraint present"}]"

    # A fresh session on the hand-off files
    foreach lef $lefs {
        read_lef $lef
    }
    foreach file $liberty {
        read_liberty $file
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_sdc $sdc
    read_spef $spef

    # Every port has a budget, or a bound by set_max_delay from it
    set bounded {}
    foreach line [lsearch -all -inline -regexp $lines {^set_max_delay .*-from }] {
        foreach {-> ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            lappend bounded {*}$ports
        }
    }
    with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay}
    set open_ports {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> port] && $port ni $bounded} {
            lappend open_ports $port
        }
    }
    judge [expr {![llength $open_ports]}] [string trim \
        "$design $mode $corner ports: [llength $open_ports] without a budget or a bound [join [lrange $open_ports 0 3]]"]

    # Worst slack of each kind, as the sign-off names them
    set table [open $::env(CHECK_OUT) w]
    foreach {delay kinds} {max {setup output_setup recovery} min {hold output_hold removal}} {
        set worst {}
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port]} {
                set kind [lindex $kinds 1]
            } elseif {[$path check_role] in {recovery removal}} {
                set kind [lindex $kinds 2]
            } else {
                set kind [lindex $kinds 0]
            }
            if {![dict exists $worst $kind]} {
                dict set worst $kind [list [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
            }
        }
        if {![dict exists $worst [lindex $kinds 0]]} {
            error "no [lindex $kinds 0] path"
        }
        dict for {kind entry} $worst {
            lassign $entry slack from to
            puts $table [format "%s\t%s\t%s\t%.6f\t%s\t%s" $mode $corner $kind $slack $from $to]
        }
    }
    close $table
}

if {[catch handoff::main message]} {
    puts "FAIL $::env(CHECK_DESIGN) $::env(CHECK_MODE) $::env(CHECK_CORNER): $message"
    exit 1
}
exit [expr {$handoff::failures ? 1 : 0}]
