import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_table import read_clusters  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.lef_files = [os.path.join(os.path.abspath(platform), "tech.lef"), os.path.join(platform, "cells.lef"),
                    os.path.join(platform, "fakeram7_256x32.lef"),
                    os.path.abspath("views/sram2p_256x64.lef"), os.path.abspath("views/sram2p_256x32.lef")]

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Cell outlines, with the upper grid faint over them
shown = {"M1": 0xff8090b0, "M4": 0xff204080, "M7": 0xffd07070}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    match = [key for key in shown if properties.source.startswith(f"{key} ")]
    properties.visible = bool(match)
    if match:
        properties.fill_color = shown[match[0]]
        properties.frame_color = shown[match[0]]
        properties.dither_pattern = 0 if match[0] == "M4" else 1
        properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

# Spare clusters, drawn 2 um larger than they are so that they show
spare_prefix = os.environ.get("PICTURE_SPARES", "")
if spare_prefix:
    clusters, _die = read_clusters(os.environ["PICTURE_DEF"], spare_prefix, lefdef.lef_files[1:2])
    layout = view.cellview(0).layout()
    mark = layout.layer(pya.LayerInfo(1000, 0, "spare clusters"))
    top = layout.top_cell()
    for x0, y0, x1, y1, _count in clusters.values():
        top.shapes(mark).insert(pya.DBox(x0 - 2.0, y0 - 2.0, x1 + 2.0, y1 + 2.0))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff00c000
    properties.frame_color = 0xff006000
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "400")),
                int(int(os.environ.get("PICTURE_WIDTH", "400")) * 1.6))
