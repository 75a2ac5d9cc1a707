import os
import pya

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

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "400")),
                int(int(os.environ.get("PICTURE_WIDTH", "400")) * 1.6))
