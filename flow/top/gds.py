# cbc_top GDS: the routed DEF merged with the layouts of its cells
#
# Run as: klayout -zz -r flow/top/gds.py -rd def_file=DEF -rd out_file=GDS
#   -rd block_lefs="LEFS" -rd cell_gds="GDS FILES"

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
tech_folder = os.path.join(kit, "libs.tech", "klayout", "tech")
cell_lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]

technology = pya.Technology()
technology.load(os.path.join(tech_folder, "sg13g2.lyt"))

# LEF paths are given in full, because the technology's own ones count from
# the DEF's folder and vias go missing, with only a warning, when they fail.
# Macros become empty cells, which the GDS files below then fill.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_folder, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in cell_lefs + block_lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# Cells from the kit, the SRAM and the tile
# Cells that are already filled keep their first layout, so the kit cells
# inside the tile's GDS are not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds.split():
    layout.read(path, merge)
    print(f"merged {path}")

# Every cell that the DEF places must have a layout now. Deeper cells may
# be empty: the SRAM's GDS holds a few.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell_index)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (index in placed and cell.is_empty()):
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# Only the design's own tree is written, without the unused cells of the
# kit's library.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(out_file)
print(f"wrote {out_file}")
