"""Layout picture of a DEF for the README, drawn by KLayout."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x64.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in lefs]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Signal layers only: the fill cells' outlines, the Vt layers and the supply straps
# would cover the rest.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M4.PIN", "M4.OBS"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, int(900 / 1.3))
