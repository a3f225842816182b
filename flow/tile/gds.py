"""Streams the routed cbc_tile DEF to GDS, with the kit's cell layouts."""

import os
import sys

import klayout.db as db

build = os.environ["TILE_BUILD"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")

# Cell layouts
cells = db.Layout()
cells.read(os.path.join(kit, "gds/sg13g2_stdcell.gds"))

# DEF with the cells taken from their GDS
# The layer map puts pins on the drawing and the pin datatype, and their
# names on the text datatype, as the kit's decks expect.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(kit, "lef/sg13g2_tech.lef"), os.path.join(kit, "lef/sg13g2_stdcell.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = [cells]
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)

# One top cell, and no cell without a layout
tops = [cell.name for cell in layout.top_cells()]
if tops != ["cbc_tile"]:
    sys.exit(f"expected the one top cell cbc_tile, found {tops}")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name != "cbc_tile" and cell.is_empty() and cell.child_cells() == 0)
if empty:
    sys.exit(f"cells without a layout: {', '.join(empty[:10])}")

# No time stamp, so the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), save)
print(f"final.gds: {layout.cells()} cells, top cbc_tile, dbu {layout.dbu} um")
