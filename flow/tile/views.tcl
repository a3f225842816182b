# cbc_tile Liberty view of one corner, in a session of its own

set_thread_count 4

set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set scene_corners [list $corner]
source flow/tile/timing.tcl
read_db $build/final.odb

# Constraints without the port drivers and the test-mode case analysis
# The driver on clk would count into every arc of the view, and the top
# gives its own drivers anyway. The view serves both modes at the top, so
# scan_en and test_mode are left free: with scan_en held at 0 the view had no
# arc to scan_out, and the top's scan hops between tiles were untimed.
set source [open constraints/cbc_tile.sdc]
set text [read $source]
close $source
set constraints $build/views_$corner.sdc
set copy [open $constraints w]
puts $copy "# constraints/cbc_tile.sdc without set_driving_cell and set_case_analysis, written by flow/tile/views.tcl"
foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
        puts $copy $line
    }
}
close $copy

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [expr {$corner eq "fast" ? "fast" : "slow"}]
read_sdc $constraints
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
}

# Parasitics as the sign-off extracts them
# The view must carry the wires that flat timing at the top will read, so
# OpenRCX extracts the routed DEF in OpenROAD, with the vias at the LEF's
# resistance and the capacitance scaled to the corner (max RC at slow, min
# at fast). The router's own extraction of the same layout reads about 6%
# more wire capacitance, and the view then put the chain hops 50 ps late.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set raw_spef $build/views_$corner.raw.spef
set script [open $build/views_${corner}_extract.tcl w]
puts $script "# Extraction of the tile for its $corner view, written by flow/tile/views.tcl"
puts $script [list read_lef $platform/lef/sg13g2_tech.lef]
puts $script [list read_lef $platform/lef/sg13g2_stdcell.lef]
puts $script [list read_def $build/final.def]
puts $script "define_process_corner -ext_model_index 0 X"
puts $script [list extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules]
puts $script [list write_spef $raw_spef]
close $script
file delete $raw_spef
exec openroad -exit -no_init -no_splash -threads 4 $build/views_${corner}_extract.tcl \
    > $build/views_${corner}_extract.log 2>@1
if {![file exists $raw_spef]} {
    error "no parasitics from the extraction, see $build/views_${corner}_extract.log"
}

set source [open $raw_spef]
set text [read $source]
close $source
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$raw_spef has no C_UNIT of 1 PF to scale"
}
set spef $build/views_$corner.spef
set copy [open $spef w]
puts -nonewline $copy $text
close $copy
file delete $raw_spef
read_spef $spef

write_timing_model -library_name cbc_tile_$corner $build/cbc_tile_$corner.lib
