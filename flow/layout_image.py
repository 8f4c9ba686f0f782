import os

import pya

# lef views and def
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False
layout = pya.Layout()
layout.read(def_file, options)

# view with the kit's layer colours
view = pya.LayoutView()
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
