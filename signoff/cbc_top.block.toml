# The block around its six tiles, as both its releases are signed off: macros,
# modes, scan, crossings and the scan inputs' budgets

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
