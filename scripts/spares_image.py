# klayout -zz -rd def=DEF -rd out=PNG [-rd used=FILE] [-rd width=PIXELS] -r scripts/spares_image.py
# The whole block with each spare group (cells spare_gNN_*) boxed in red and numbered. With used,
# the cells named in FILE, one a line, are filled in green.
import os
import re
import sys

import pya


# klayout -zz ends with status 0 on SystemExit("text"), so the message is printed and the status given as a number
def fail(message):
    print("spares_image: " + message)
    sys.exit(1)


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
config.produce_inst_names = True
config.inst_property_name = 1

width = int(globals().get("width", "1600"))
listing_path = globals().get("used")
used = set()
if listing_path:
    with open(listing_path) as listing:
        used = {line.strip() for line in listing if line.strip()}

if not os.path.isfile(globals()["def"]):
    fail("no DEF %s" % globals()["def"])
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# macro outlines on a layer of their own, so that they keep their colour under the cells'
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
macro = layout.layer(pya.LayerInfo(1001, 0, "MACRO"))
for cell in layout.each_cell():
    if cell.name.startswith("fake"):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()

groups = {}
found = {}
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    name = str(name)
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        groups.setdefault(int(match.group(1)), []).append(instance.bbox())
    if name in used:
        found[name] = instance.bbox()
if not groups:
    fail("no spare_gNN_ cells in %s" % globals()["def"])
missing = sorted(used - set(found))
if missing:
    fail("%d used cells not in %s: %s" % (len(missing), globals()["def"], " ".join(missing[:10])))

box_layer = layout.layer(pya.LayerInfo(1002, 0, "SPARE_GROUP"))
cell_layer = layout.layer(pya.LayerInfo(1003, 0, "SPARE_CELL"))
used_layer = layout.layer(pya.LayerInfo(1004, 0, "USED"))
label_size = max(1, int(round(2.0 / dbu)))
for number, boxes in sorted(groups.items()):
    frame = pya.Box()
    for box in boxes:
        frame += box
        top.shapes(cell_layer).insert(box)
    frame = frame.enlarged(int(round(0.5 / dbu)), int(round(0.5 / dbu)))
    top.shapes(box_layer).insert(frame)
    label = pya.Text("%02d" % number, pya.Trans(frame.left, frame.top + label_size // 4))
    label.size = label_size
    label.halign = pya.Text.HAlignLeft
    label.valign = pya.Text.VAlignBottom
    top.shapes(box_layer).insert(label)
for box in found.values():
    top.shapes(used_layer).insert(box)

numbers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    numbers[info.name] = "%d/%d" % (info.layer, info.datatype)

# The M7 straps are drawn faint, for orientation. M5 and M6 are left out, since they hide the cells.
styles = [("M7", 0xe4e4e4, 1, 1), ("OUTLINE", 0xc8c8c8, 1, 1), ("MACRO", 0x3060c0, 1, 2),
          ("SPARE_CELL", 0xf0a0a0, 0, 1), ("USED", 0x20a040, 0, 1), ("SPARE_GROUP", 0xe02020, 1, 2)]
for name, color, dither, line in styles:
    if name not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = numbers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.set_config("text-visible", "true")
view.set_config("text-color", "#c01010")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "%g" % (label_size * dbu))

die = top.bbox().to_dtype(dbu)
view.zoom_box(die.enlarged(2, 2))
view.save_image(out, width, int(width * (die.height() + 4) / (die.width() + 4)))
print("spares_image: %d groups of %d cells, %d used, in %s" % (len(groups), sum(len(boxes) for boxes in groups.values()), len(found), out))
