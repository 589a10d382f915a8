import os
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
layout_path = sys.argv[1]
image_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
layer_properties = os.path.join(platform, "KLayout", "asap7.lyp")

# LOAD
view = lay.LayoutView()
options = db.LoadLayoutOptions()
if layout_path.endswith(".def"):
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.endswith(".lef") and ("tech" in name or "_R_" in name or "_L_" in name
                                          or "_SL_" in name or name.startswith("fakeram"))]
    extra = [os.path.abspath(path) for path in sys.argv[4:] if path.endswith(".lef")]
    options.lefdef_config.lef_files = lefs + extra
    options.lefdef_config.macro_resolution_mode = 1
view.load_layout(layout_path, options, True)
view.load_layer_props(layer_properties)
view.set_config("grid-visible", "false")
view.max_hier()

# LAYERS
# Only the routing metals' drawing layers are shown, so the wiring reads at block scale.
shown = sys.argv[4].split(",") if len(sys.argv) > 4 and not sys.argv[4].endswith(".lef") else \
    ["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    words = layer.name.split()
    layer.visible = len(words) >= 4 and words[3] in shown and words[4] == "drawing" if len(words) >= 5 else False
    view.set_layer_properties(properties, layer)
    properties.next()

# IMAGE
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(image_path, width, height)
print(f"wrote {image_path} ({width} x {height})")
