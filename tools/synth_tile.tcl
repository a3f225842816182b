# Synthesis of cbc_tile: gatesyn tools/synth_tile.tcl OUT_DIR SOURCES...

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

set_thread_count 4

# Libraries
# Only sg13g2_dfrbpq_1 is left as a flip-flop, because the layout swaps it
# for its scan twin sg13g2_sdfrbpq_1 pin for pin.
read_liberty -dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
} $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their source names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cbc_tile {*}$sources
link_design cbc_tile

# Kept even where always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff constraints/cbc_tile.sdc

synthesize
write_netlist $out/cbc_tile.synth.v

report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5 -format end
