# One mode's constraints of a routed level, written out with the port budgets resolved

set_thread_count 4

set mode $::env(CONSTRAINTS_MODE)
set out $::env(CONSTRAINTS_OUT)
set liberty $::env(CONSTRAINTS_LIBERTY)
set corners [dict keys $liberty]

# Libraries and parasitics of every corner
foreach corner $corners {
    foreach file [dict get $liberty $corner] {
        read_liberty $file
    }
}
read_db $::env(CONSTRAINTS_DB)

foreach corner $corners {
    read_spef -name $corner [string map [list CORNER $corner] $::env(CONSTRAINTS_SPEF)]
    define_scene $corner -liberty [dict get $liberty $corner] -spef $corner
}
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
}

# Port budgets against the reference pin
# The budgets count from the register whose clock arrival lies nearest the
# mean at all three corners at once. The sign-off picks its register at each
# corner alone, so the budgets here may sit a few ps from its own. That
# offset is printed below for each clock and corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$::env(CONSTRAINTS_ROLE) ne ""} {
    set ::env(SIGNOFF_ROLE) $::env(CONSTRAINTS_ROLE)
}
read_sdc $::env(CONSTRAINTS_SDC)

set body $out.body
write_sdc -digits 6 $body
set source [open $body]
set text [read $source]
close $source
file delete $body

# The writer names the library of the driving cell, which is the slow one
# read first. Without the name each session takes the cell from its own
# corner's library, as the source constraints do.
regsub -all {(set_driving_cell) -library \S+} $text {\1} text

set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\w+\}\] [^\n]*?-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set header [list "# $::env(CONSTRAINTS_DESIGN), mode $mode, written from the routed layout by flow/handoff/constraints.tcl" \
    "# Serves the corners: $::env(CONSTRAINTS_SERVES)" \
    "# Port budgets count from the clock arrival at a reference pin, which the timer takes at each corner:"]
set offsets {}
foreach reference $references {
    regexp {get_clocks \{(\w+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin
    if {[dict exists $offsets $clock]} {
        continue
    }
    set line "#   $clock at $pin:"
    foreach corner $corners {
        with_output_to_variable report [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            error "no rising arrival of $clock at $pin in $corner"
        }
        set arrival [expr {($early + $late) / 2.0}]
        set mean [mean_clock_arrival $clock $corner]
        append line [format " %s %.4f ns (register mean %.4f)" $corner $arrival $mean]
        dict set offsets $clock $corner [expr {$arrival - $mean}]
    }
    lappend header $line
}
if {![dict size $offsets]} {
    error "no port budget has a reference pin, so the clock tree was not seen"
}
dict for {clock by_corner} $offsets {
    dict for {corner offset} $by_corner {
        puts [format "Reference of %s at %s: %+.2f ps from the mean" $clock $corner [expr {1000 * $offset}]]
    }
}

set copy [open $out w]
puts $copy [join $header "\n"]
puts -nonewline $copy $text
close $copy
