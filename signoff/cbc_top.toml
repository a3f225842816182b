include = ["signoff/cbc_top.limits.toml", "signoff/cbc_top.block.toml"]
design = "signoff/designs/cbc_top.json"

[files]
synth = "build/synth_top/cbc_top.synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
