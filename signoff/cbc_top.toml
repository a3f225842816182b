include = "signoff/cbc_top.limits.toml"
design = "signoff/designs/cbc_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/synth_top/cbc_top.synth.v"
def = "build/top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/cbc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbc_top.sdc"]

[[macro]]
name = "cbc_tile"
lef = "build/top/cbc_tile.lef"
lib = { slow = "build/top/cbc_tile_func_slow.lib", typical = "build/top/cbc_tile_func_typ.lib", fast = "build/top/cbc_tile_func_fast.lib" }
