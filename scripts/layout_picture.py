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

# Supply straps above M7 would hide the cells and the signal routing.
hidden = {75, 80, 85, 90}
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
