#!/usr/bin/env python3
# Usage: layout_picture.py GDS LYP OUT.png [WIDTH]
import sys

import klayout.lay as lay

gds, layer_properties, out = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Only the routing layers up to M7 are drawn. The device
# layers would wash out the picture, and the supply straps above M7 hide the
# signal routing.
colours = {
    19: 0xb0b0b0,
    20: 0x4060d0,
    30: 0x30a050,
    40: 0xe08020,
    50: 0x9040c0,
    60: 0x20a0b0,
    70: 0xd03030,
}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0

view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
