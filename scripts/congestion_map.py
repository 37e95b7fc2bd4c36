# Map of a global-route congestion report
# usage: $PYTHON_EXE scripts/congestion_map.py REPORT WIDTH_UM HEIGHT_UM PNG
# REPORT is the report that global_route -congestion_report_file writes. Each
# overflowing gcell is drawn in a colour for its overflow: 1, 2 to 3, 4 to 7, 8 and more.

import re
import sys

import klayout.db as db
import klayout.lay as lay

report, width, height, png = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
entry = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
with open(report) as handle:
    found = entry.findall(handle.read())
if not found:
    sys.exit(f"congestion_map: no overflow entries in {report}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
top.shapes(outline).insert(db.DBox(0, 0, width, height))
bands = [(1, 1, "#fde725"), (2, 3, "#f89540"), (4, 7, "#cc4778"), (8, 10**9, "#0d0887")]
layers = [layout.layer(10 + index, 0) for index in range(len(bands))]
total = 0
for overflow, x0, y0, x1, y1 in found:
    overflow = int(overflow)
    total += overflow
    band = next(index for index, (low, high, _) in enumerate(bands) if low <= overflow <= high)
    # one gcell is about half a micron, too small to see, so each is drawn 1 um wide
    cx, cy = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
    top.shapes(layers[band]).insert(db.DBox(cx - 0.5, cy - 0.5, cx + 0.5, cy + 0.5))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
colours = {1: "#000000"}
colours.update({10 + index: band[2] for index, band in enumerate(bands)})
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    colour = int(colours[node.source_layer][1:], 16)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if node.source_layer != 1 else 1
    view.set_layer_properties(nodes, node)
    nodes.next()
view.zoom_box(db.DBox(-2, -2, width + 2, height + 2))
view.save_image(png, 1000, int(1000 * (height + 4) / (width + 4)))
print(f"congestion_map: {len(found)} gcells, overflow {total}, {png}")
