# Tile instances of a linked block, shared by the timing checks

# The six tile instances, by their cell. Other cells may share the prefix
# (tie cells beside a tile).
proc tile_instances {} {
    set tiles {}
    foreach instance [get_cells u_tile_*] {
        if {[string match cbc_tile* [get_property $instance ref_name]]} {
            lappend tiles [get_full_name $instance]
        }
    }
    return [lsort $tiles]
}
