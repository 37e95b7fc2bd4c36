# Layout picture from the final GDS
# usage: $PYTHON_EXE scripts/layout_picture.py GDS PNG [LAYER ...]
# LAYER is a name from the platform's layer properties (M1 .. M9, V1 .., BOUNDARY);
# only the drawing purpose of the named layers is shown.

import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
shown = sys.argv[3:] or ["BOUNDARY", "M4", "M5", "M6", "M7"]
properties = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                          "KLayout", "asap7.lyp")
if not os.path.isfile(gds):
    sys.exit(f"layout_picture: no GDS at {gds}")

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)

# drawing purpose of the chosen layers only
visible = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    words = (node.name or "").split()
    node.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    visible += node.visible
    view.set_layer_properties(layers, node)
    layers.next()
if visible == 0:
    sys.exit(f"layout_picture: none of {shown} is in {properties}")

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 1200, 750)
print(f"layout_picture: {png} with {' '.join(shown)}")
