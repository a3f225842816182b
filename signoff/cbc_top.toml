include = "signoff/cbc_top.limits.toml"
design = "signoff/designs/cbc_top.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/synth_top/cbc_top.synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbc_top.sdc"]

# The routed tile, as the tile's own flow writes it
[[macro]]
name = "cbc_tile"
lef = "build/tile/cbc_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/cbc_tile_slow.lib", typical = "build/tile/cbc_tile_typ.lib", fast = "build/tile/cbc_tile_fast.lib" }

# Scan is stitched in the layout. The RTL declares the scan ports with the
# outputs tied low and the tiles' scan inputs tied low. The layout drives
# the tiles' scan inputs from the chains, gates every scan_out with
# test_mode, and adds one flip-flop a chain ahead of scan_out[0] to
# scan_out[3] (scan_end_0 to scan_end_3, not in the RTL) to retime the tile
# chains' lockup latches.
[[inserted]]
hold = { scan_en = 0, "cbc_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their end flip-flops are stitched after placement"

# Clock-domain crossings of the packet bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_request_queue.read_gray", "u_bridge.u_request_queue.write_gray", "u_bridge.u_response_queue.read_gray", "u_bridge.u_response_queue.write_gray"]
stages = 3
reason = "Gray-coded queue pointers cross through three-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_compute_reset_sync.stage"]
reason = "the compute reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage"]
reason = "the fabric reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_compute_reset_sync.stage[1]", "u_fabric_reset_sync.stage[1]"]
reason = "each side's synchronized reset clears the flag synchronizer that tells the other side, which releases it in its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_request_queue.g_word[*].word"]
reason = "request words are read only after the synchronized write pointer shows them, and stay unchanged until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_response_queue.g_word[*].word"]
to = ["u_bridge.cfg_out_data"]
reason = "response words are read only after the synchronized write pointer shows them, and stay unchanged until the read pointer passes them"

# Test reset of the tiles
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*.test_rst_n"]
reason = "rst_n drives each tile's test_rst_n, which the tile takes as its reset only in test mode. In functional mode the tile is reset from its chain, and the SDC bounds the path to one compute period."

# Scan inputs in functional mode, where nothing reads them: the SDC keeps
# them on the ADC budget of their edge, and chain 4 on the fabric budget.
[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# Own checks seen to fail: each fault plants a bad input in a copy of the
# build, and the check must fail on it.

# Channels: tile 3 is moved 20 um east, so its west channel exceeds 20 um
[[fault]]
name = "channel_wide"
build = '''python3 -c "import re, pathlib; p = pathlib.Path('build/top/final.def'); t = p.read_text(); m = re.search(r'- u_tile_3 cbc_tile \+ (?:FIXED|PLACED) \( (\d+)', t); p.write_text(t[:m.start(1)] + str(int(m.group(1)) + 20000) + t[m.end(1):])"'''
command = "make check-utilization"
says = "FAIL channel between tiles"
needs = ["build/top/final.def", "build/tile/final.def"]

# TopMetal2: a 6 um line 3 um above the lowest strap over 200 um
[[fault]]
name = "topmetal2_close"
build = '''python3 -c "import klayout.db as db; l = db.Layout(); l.read('build/top/final.gds'); t = l.top_cell(); i = l.layer(134, 0); s = min((p.bbox() for p in db.Region(t.begin_shapes_rec(i)).merged().each()), key=lambda b: b.bottom); u = int(round(1 / l.dbu)); t.shapes(i).insert(db.Box(s.left + 100 * u, s.top + 3 * u, s.left + 300 * u, s.top + 9 * u)); l.write('build/top/final.gds')"'''
command = "python3 scripts/check_tm2_spacing.py build/top/final.gds"
says = "FAIL: 1 places closer than 5 um"
needs = ["build/top/final.gds"]

# Four-state: the DAC slot's channel counter loses its reset value
[[fault]]
name = "xcheck_no_reset"
build = '''sed -i "0,/next_channel <= '0;/s//next_channel <= next_channel;/" rtl/tile/cbc_dac_slot.sv'''
command = "make xcheck-rtl"
says = "FAIL xcheck rtl"

# Resets from random register contents: the demodulator's sum keeps its value over reset
[[fault]]
name = "random_start_sum_kept"
build = """sed -i "0,/      sum <= '0;/s//      sum <= sum;/" rtl/tile/cbc_tag_demod.sv"""
command = "make bench-random-start BENCH_RANDOM_RUNS=reset_compute BENCH_RANDOM_SEEDS=1"
says = "FAIL reset_compute seed 1"
