# cbc_tile scan flip-flops, ahead of the power grid

set_thread_count 4

read_db $::env(TILE_BUILD)/floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# The twin has two more pins, so the instance is made again under its own
# name and its nets are joined pin by pin. SCE goes to scan_en now and SCD
# stays open until the chains are stitched after a first placement.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flip-flops: $swapped swapped"

# No other flip-flop may be left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfr|dlh|dll)} $master]} {
        error "[$inst getName] is a $master, which has no scan twin here"
    }
}

write_db $::env(TILE_BUILD)/scan.odb
