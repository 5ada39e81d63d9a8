import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    sram_lef,
]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Cells by their Metal1 pins, SRAMs by their Metal4 obstruction, the soft
# blockages at the channel mouths, the TopMetal1 supply stripes and the pins.
shown = [
    ("OUTLINE", "#000000", None, 0),
    ("Metal1.PIN", "#e0b050", "#e0b050", 0),
    ("Metal4.OBS", "#7090c0", "#405080", 0),
    ("PLACEMENT_BLK", "#d04040", "#d04040", 5),
    ("TopMetal1", "#c03030", "#c03030", 0),
    ("Metal3.PIN", "#000000", "#000000", 0),
    ("Metal4.PIN", "#000000", "#000000", 0),
]
layout = view.cellview(0).layout()
view.clear_layers()
for name, fill, frame, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = lay.LayerProperties()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.frame_color = int((frame or fill)[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern if frame else 1
        view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 900, 650)
