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
# Cells by their Metal1 pins, the signal wires of a routed design, SRAMs by
# their Metal4 obstruction, the soft blockages at the channel mouths, the
# TopMetal1 supply stripes and the pins. Once the design is routed, its wires
# take the place of the cells, which fill cells would show as one solid area.
# The outline and the pins are drawn from the top cell only, or every cell's
# outline and the SRAMs' own supply pins would cover the picture.
shown = [
    ("OUTLINE", "#000000", None, 0, True),
    ("Metal1.PIN", "#e0b050", "#e0b050", 0, False),
    ("Metal2", "#9fc5e8", "#9fc5e8", 0, False),
    ("Metal3", "#93c47d", "#93c47d", 0, False),
    ("Metal4", "#e69138", "#e69138", 0, False),
    ("Metal5", "#8e7cc3", "#8e7cc3", 0, False),
    ("Metal4.OBS", "#7090c0", "#405080", 0, False),
    ("PLACEMENT_BLK", "#d04040", "#d04040", 5, False),
    ("TopMetal1", "#c03030", "#c03030", 0, False),
    ("Metal3.PIN", "#000000", "#000000", 0, True),
    ("Metal4.PIN", "#000000", "#000000", 0, True),
]
layout = view.cellview(0).layout()
names = {layout.get_info(index).name for index in layout.layer_indexes()}
if "Metal2" in names:
    shown = [entry for entry in shown if entry[0] != "Metal1.PIN"]
view.clear_layers()
for name, fill, frame, pattern, top_only in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = lay.LayerProperties()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.frame_color = int((frame or fill)[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern if frame else 1
        if top_only:
            node.upper_hier_level = 1
        view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 900, 650)
