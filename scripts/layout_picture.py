import os
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

# LAYOUT WITH THE KIT'S COLOURS
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if source.endswith(".def"):
    # A placed or routed DEF is drawn with the cells' LEF abstracts.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [
        os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
        os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        os.path.join(kit, "libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
    ]
    config.read_lef_with_def = False
    view.load_layout(source, options, True)
else:
    view.load_layout(source, True)
view.load_layer_props(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

# CONGESTION OVERLAY
# Global-route tiles over capacity are drawn on a layer of their own, read from the router's marker file.
if len(sys.argv) > 3:
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    overlay = layout.layer(db.LayerInfo(999, 0, "congestion"))
    tiles = 0
    with open(sys.argv[3]) as report:
        for line in report:
            # bbox = (x1, y1) - (x2, y2) on Layer NAME
            fields = line.split("on Layer")[0].replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
            if line.lstrip().startswith("bbox") and len(fields) >= 5:
                x1, y1, x2, y2 = (float(value) for value in fields[-4:])
                top.shapes(overlay).insert(db.DBox(x1, y1, x2, y2))
                tiles += 1
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print("congestion tiles %d" % tiles)

view.save_image(picture, 2400, 900)
print("picture %s" % picture)
