"""Draw a routed layout's wires from its GDS as a small PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Routing metal M3 to M6, each in its own colour; M2 is left out, since the
# cells' supply rails would hide the rest.
metals = {30: (0x40b040, 0), 40: (0xe09030, 0), 50: (0xc04090, 0), 60: (0x3080d0, 0)}

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-font", "0")
view.clear_layers()
layout = view.cellview(0).layout()
for layer, (color, dither) in metals.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"wrote {png_path}, {width} x {height}")
