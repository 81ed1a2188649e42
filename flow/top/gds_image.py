"""Picture of the routed top from its GDS: the top cell's metal on M2 to M7
(signal wires and the supply grid), partitions and macros as frames.

Usage: $PYTHON_EXE flow/top/gds_image.py build/bmtx/6_final.gds OUT.png
"""
import sys

import klayout.lay as lay

gds, png = sys.argv[1:]
# ASAP7 GDS layer numbers of the routing layers drawn
layers = {20: 0x90caf9, 30: 0x64b5f6, 40: 0x81c784, 50: 0xffb74d, 60: 0xe57373, 70: 0xba68c8}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.min_hier_levels = 0
view.max_hier_levels = 1
layout = view.cellview(index).layout()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.visible = info.datatype == 0 and info.layer in layers
    if node.visible:
        node.fill_color = node.frame_color = layers[info.layer]
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 1000, 500)
