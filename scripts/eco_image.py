# klayout -zz -rd def=DEF -rd cells=TSV -rd out=PNG [-rd margin=UM] [-rd width=PIXELS] -r scripts/eco_image.py
# The region of a change: cell outlines and the wires of M1 to M4, with the added cells, listed in
# TSV (name, master, box in um), drawn in red. klayout -zz ends with status 0 on SystemExit(text),
# so a fault is printed and the status given as a number.
import os
import sys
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

width = int(globals().get("width", "1200"))
margin = float(globals().get("margin", "6"))

boxes = []
with open(cells) as listing:
    next(listing)
    for line in listing:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            print("eco_image: bad line in %s: %r" % (cells, line))
            sys.exit(1)
        boxes.append(pya.DBox(*[float(value) for value in fields[2:]]))
if not boxes:
    print("eco_image: no added cells in %s" % cells)
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.clear_layers()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# the added cells on a layer of their own
marker = layout.layer(pya.LayerInfo(1000, 0, "ADDED"))
for box in boxes:
    top.shapes(marker).insert(box)

numbers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    numbers[info.name] = "%d/%d" % (info.layer, info.datatype)

styles = [("M1", 0xd0d0d0, 1), ("M2", 0xa0c0e0, 1), ("M3", 0xa0d8a0, 1), ("M4", 0xe0c890, 1),
          ("OUTLINE", 0x3060c0, 1), ("ADDED", 0xe02020, 0)]
for name, color, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = numbers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 2 if name == "ADDED" else 1
    view.insert_layer(view.end_layers(), properties)

region = boxes[0]
for box in boxes[1:]:
    region = region + box
view.zoom_box(region.enlarged(margin, margin))
view.save_image(out, width, int(width * region.enlarged(margin, margin).height() / region.enlarged(margin, margin).width()))
print("eco_image: %d added cells in %s" % (len(boxes), out))
