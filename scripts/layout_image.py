# klayout -zz -rd def=DEF -rd out=PNG [-rd layers=M2,M3,...] [-rd width=PIXELS] -r scripts/layout_image.py
# Macro and cell outlines, the placement blockages and the M7 straps; with layers, the wires of
# those layers, and the outlines of the macros alone.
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

wires = [name for name in globals().get("layers", "").split(",") if name]
width = int(globals().get("width", "1600"))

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

# With wires drawn, the outlines of the cells and fillers would cover them.
if wires:
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    top = view.cellview(0).cell
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("fake"):
            cell.shapes(outline).clear()

palette = [0xd9a0a0, 0xa0c0e0, 0xa0d8a0, 0xe0c890, 0xc0a0e0]
styles = [(name, palette[number % len(palette)], 1) for number, name in enumerate(wires) if name in numbers]
styles += [("M7", 0xc0c0c0, 1), ("OUTLINE", 0x3060c0, 9 if not wires else 1)]
if not wires:
    styles.append(("PLACEMENT_BLK", 0xe09000, 5))
for name, color, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = numbers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, width, int(width * 0.72))
