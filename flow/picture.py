import os

import pya

# The die at 960 by 640 pixels: macros, metal and the supply straps, with
# cells drawn one level deep so that rows of logic show as their outlines.
view = pya.LayoutView()
view.load_layout(gds_file, 0)
lyp = os.path.join(os.path.dirname(os.environ["LAYER_TECH"]), "sg13g2.lyp")
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(out_file, 960, 640)
print(f"picture: {out_file}, {os.path.getsize(out_file)} bytes")
