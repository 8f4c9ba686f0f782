import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# lef views and def
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False
layout = db.Layout()
layout.read(def_file, options)

# view with the kit's layer colours
view = lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-text-transform", "false")
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#1f5fbf")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 1600, 1100)
