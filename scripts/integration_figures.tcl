# Clock arrivals and port transitions of the routed block at one corner (CORNER), for the integration notes

set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

source [file join [file dirname [info script]] block_timing.tcl]

proc figure {name value} {
    puts $::figures [format "%s %s" $name $value]
}

# Count, earliest, mean and latest of a list of arrivals
proc spread {name values} {
    if {![llength $values]} {
        error "no arrival for $name"
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    figure $name.count [llength $values]
    figure $name.min [format %.4f [tcl::mathfunc::min {*}$values]]
    figure $name.mean [format %.4f [expr {$total / [llength $values]}]]
    figure $name.max [format %.4f [tcl::mathfunc::max {*}$values]]
}

proc arrival {pin clock} {
    set clocks [lmap one [get_property $pin clocks] {get_name $one}]
    set value [get_property $pin arrival_max_rise]
    if {$clock ni $clocks || ![string is double -strict $value]} {
        error "[get_full_name $pin] has no arrival of $clock"
    }
    return $value
}

# Clock pins of the flip-flops that launch to or capture from the given
# ports. Clock gates on a request word also capture from cfg_in, but they
# are latches and have no say in the port budgets.
proc port_registers {ports} {
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "output"} {
            set pins [get_fanin -to $port -startpoints_only -flat]
        } else {
            set pins [get_fanout -from $port -endpoints_only -flat]
        }
        foreach pin $pins {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clock_pins $cell]} {
                dict set found $cell [dict get $clock_pins $cell]
            }
        }
    }
    return [dict values $found]
}

proc port_slews {name ports} {
    set values {}
    foreach port $ports {
        lappend values [get_property $port slew_max_rise] [get_property $port slew_max_fall]
    }
    figure $name.slew_max [format %.4f [tcl::mathfunc::max {*}$values]]
}

proc main {} {
    global corner kit cell_suffix sram_suffix

    # Inputs
    foreach name {TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF} {
        if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
            error "missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
        }
    }
    if {![info exists ::env(FIGURES)]} {
        error "no FIGURES file to write"
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib

    # Loaded as the clock check loads the block, so the arrivals are the
    # nominal ones that the tree was built to
    set tiles [load_flat_block $corner $::env(TILE_NETLIST) $::env(TILE_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)]

    set ::figures [open $::env(FIGURES) w]
    figure corner $corner

    # DAC output registers, which the serializer's clock must match
    set values [lmap pin [port_registers [get_ports dac_*]] {arrival $pin clk}]
    spread clk.dac_registers $values

    # Tile clock pins. The pin itself is no timing node, so the arrival is
    # taken at the tile's first clock buffer, which stands at the pin.
    set values {}
    foreach tile $tiles {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
            if {[string match $tile/*/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                lappend loads [arrival $pin clk]
            }
        }
        if {![llength $loads]} {
            error "no clock load inside $tile"
        }
        set value [tcl::mathfunc::min {*}$loads]
        figure clk.pin.$tile [format %.4f $value]
        lappend values $value
    }
    spread clk.tile_pins $values

    # Configuration port registers on fabric_clk
    set ports [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready cfg_in_ready cfg_out_data* cfg_out_valid}]
    set values [lmap pin [port_registers $ports] {arrival $pin fabric_clk}]
    spread fabric_clk.cfg_registers $values

    # Transitions at the ports, from the driver and load of the constraints
    port_slews clk [get_ports clk]
    port_slews fabric_clk [get_ports fabric_clk]
    port_slews adc [get_ports adc_*]
    port_slews cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
    port_slews resets [get_ports {rst_n fabric_rst_n}]
    port_slews test [get_ports {scan_en test_mode scan_in*}]
    port_slews dac [get_ports dac_*]
    port_slews cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
    close $::figures
}

if {[catch main message]} {
    puts "FAIL integration figures $corner: $message"
    exit 1
}
puts "PASS integration figures $corner"
exit 0
