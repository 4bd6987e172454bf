# klayout -zz -rd def=DEF -rd out=PNG -r scripts/layout_image.py
# Cell and macro outlines, the placement blockages and the M7 straps.
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.abspath("build/platform/asap7_tech_m7.lef"),
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
    platform + "/lef/fakeram7_256x32.lef",
    platform + "/lef/fakeregfile_128x64.lef",
]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.max_hier()

view.clear_layers()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
numbers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    numbers[info.name] = "%d/%d" % (info.layer, info.datatype)
for name, color, dither in (("M7", 0xc0c0c0, 1), ("OUTLINE", 0x3060c0, 9), ("PLACEMENT_BLK", 0xe09000, 5)):
    properties = pya.LayerPropertiesNode()
    properties.source = numbers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, 1600, 1150)
