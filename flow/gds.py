# GDS of the final layout, merged from its DEF and the cells' own layouts
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_sizes = ["64x64", "256x64", "512x64", "512x16"]

# Cell and SRAM layouts
# The standard cells come from the flow platform, whose LEF the layout was made with, and the SRAMs
# from the kit, since the platform lacks the 512x16.
cell_files = [os.path.join(platform, "gds/sg13g2_stdcell.gds")]
cell_files += [os.path.join(kit, f"libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_{size}_c2_bm_bist.gds") for size in sram_sizes]
cell_layouts = []
for path in cell_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with absolute LEF paths
# The LEF paths of the platform's .lyt count from the DEF's folder, and a GDS streamed elsewhere would
# lose its vias with only a warning, so the reader gets every path here.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(kit, f"libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in sram_sizes]
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
options.lefdef_config = config

top = db.Layout()
top.read(def_file, options)

# Every placed cell needs its layout
# Some SRAM bit-kit cells are empty by design, so only the cells that the DEF places are held to it.
ghosts = sorted(cell.name for cell in top.each_cell() if cell.is_ghost_cell())
top_cell = top.top_cell()
empty = sorted({top.cell(index).name for index in top_cell.each_child_cell() if top.cell(index).is_empty()})
if ghosts or empty:
    sys.exit(f"gds: cells without a layout: {(ghosts + empty)[:20]}")

top.write(gds_file)
print(f"gds: {gds_file}, {top.cells()} cells, top {top.top_cell().name}")
