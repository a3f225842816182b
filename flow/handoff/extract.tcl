# Parasitics of a routed DEF at the slow, typical and fast corners

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design $::env(EXTRACT_DESIGN)
set out $::env(EXTRACT_OUT)

foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# One extraction at nominal, then the capacitance scaled for each corner
# The rules are nominal only. Max RC (slow) and min RC (fast) are taken as
# 1.12 and 0.88 times the capacitance, with the wire and via resistance
# left at nominal. The vias take the tech LEF's resistance per cut.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set raw_spef $::env(EXTRACT_RAW)
write_spef $raw_spef

set source [open $raw_spef]
set text [read $source]
close $source
file delete $raw_spef

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
        error "the extracted SPEF has no C_UNIT of 1 PF to scale"
    }
    set copy [open $out/${design}_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
}
