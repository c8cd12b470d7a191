import os
import sys

import pya

def_file, gds_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
macro = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# DEF WITH THE KIT'S LAYER MAP
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref/sg13g2_sram/lef", macro + ".lef"),
]
config.read_lef_with_def = False
# Cells stay empty here and take their layout from the kit's GDS below, so no LEF abstract reaches the stream.
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for gds in (
    os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref/sg13g2_sram/gds", macro + ".gds"),
):
    layout.read(gds)

# Every cell that the DEF places must now have layout. Vias are drawn by the DEF itself.
used = set(layout.cell(index).name for index in top.each_child_cell())
empty = [name for name in sorted(used) if layout.cell(name).is_empty() and "via" not in name.lower()]
if empty:
    sys.exit("ERROR: cells without layout: " + " ".join(empty[:20]))

# Writing the top cell leaves out the kit cells that the design does not use.
top.write(gds_file)
print("GDS %s top %s cells %d" % (gds_file, top.name, len(used)))
