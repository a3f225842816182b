# Synthesis of cbc_top around its six hardened tiles: gatesyn tools/synth_top.tcl OUT_DIR SOURCES...

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# Libraries
# The standard cells come first because the first Liberty sets the units.
read_liberty -dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
} $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their source names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The tiles stay instances of the hardened block
read_rtl -top cbc_top -blackbox cbc_tile {*}$sources
link_design cbc_top

# Kept even where always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff constraints/cbc_top.sdc

synthesize
write_netlist $out/cbc_top.synth.v

report_design_area
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5 -format end
