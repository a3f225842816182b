include = "signoff/cbc_tile.limits.toml"
design = "signoff/designs/cbc_tile.json"

[files]
synth = "build/tile/cbc_tile.synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# Scan is stitched in the layout: the RTL ties scan_out low and leaves scan_in
# unread. With scan_en low every scan_out is 0 again, as in the RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their lockup latches are stitched after placement"

# One lockup latch ends each chain, transparent while clk is low, so that
# scan_out changes on the falling edge and the next tile's first scan
# flip-flop has half a cycle of hold in shift mode.
[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3"]
reason = "lockup latches at the ends of the four scan chains"

[[mode]]
name = "func"
sdc = ["constraints/cbc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbc_tile.sdc"]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# A hop between tiles: the receiver takes the data 4.2 ns after the clock
[[timing.port]]
name = ["chain_in_*", "rsp_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# The sender drives 600 um of wire and leaves 3.5 ns of the period outside
[[timing.port]]
name = ["chain_out_*", "rsp_out_*", "dac_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Own checks seen to fail: each fault plants a bad input in a copy of the
# build, and the check must fail on it.

# Floorplan: the west pin chain_in_frame is moved 600 um down its edge
[[fault]]
name = "floorplan_pin_low"
build = '''python3 -c "import re, pathlib; p = pathlib.Path('build/tile/placed.def'); t = p.read_text(); m = re.search(r'(- chain_in_frame .*?\+ FIXED \( -?\d+ )(\d+)', t, re.S); p.write_text(t[:m.start(2)] + str(int(m.group(2)) - 600000) + t[m.end(2):])"'''
command = "python3 scripts/check_floorplan.py --def build/tile/placed.def --flow flow/tile"
says = "FAIL west and east pins within the upper 150 um"
needs = ["build/tile/placed.def"]

# Scan shift: the flip-flop at chain 2, position 400 takes a constant on its scan input
[[fault]]
name = "scan_chain_cut"
build = '''python3 -c "import pathlib; name = [l.split()[2] for l in open('build/tile/scan_chains.txt') if l.split()[:2] == ['2', '400']][0]; p = pathlib.Path('build/tile/final.v'); t = p.read_text(); i = t.index(name + ' '); j = t.index('.SCD(', i); k = t.index('),', j); p.write_text(t[:j] + '.SCD(1' + chr(39) + 'b0' + t[k:])"'''
command = "make scan-shift-tile"
says = "FAIL scan shift tile"
needs = ["build/tile/final.v"]
