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
set_wire_values
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    -for_timing

write_timing_model -library_name cbc_tile_$corner $build/cbc_tile_$corner.lib
