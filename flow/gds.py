# klayout -zz -rd def=DEF -rd out=GDS -r flow/gds.py
import os
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macros = ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")
def_path = globals()["def"]

# cells of the kit
library = pya.Layout()
for threshold in ("L", "SL"):
    library.read(f"{platform}/gds/asap7sc7p5t_28_{threshold}_220121a.gds")

# The platform's technology gives the layer map and the reader's settings. Its LEF paths count
# from the DEF's folder, so the seven-metal LEFs are named here instead.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath("build/platform/asap7_tech_m7.lef")] + [
    f"{platform}/lef/asap7sc7p5t_28_{threshold}_1x_220121a.lef" for threshold in ("L", "SL")
] + [f"{platform}/lef/{macro}.lef" for macro in macros]
config.read_lef_with_def = False
config.dbu = library.dbu
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Each cell takes its drawn layout from the kit. The macros have none and stay empty, as black
# boxes that keep only their place and name.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in macros:
        cell.clear()
        continue
    if cell.name.startswith(config.via_cellname_prefix):
        continue
    if not library.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(library.cell(cell.name))

if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

layout.write(out)
print(f"gds: {out} with {layout.cells()} cells, top {top.name}")
