# python3 make_case.py writes base.gds and changed.gds here: a cell placed twice and a wire on each
# metal and via, where changed.gds has its M5 wire moved by 0.144 um
import os

import klayout.db as db

LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70}


def write(path, m5_shift):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("hj_case")

    # a cell with base layers and an M1 pin, placed plain and mirrored
    cell = layout.create_cell("case_cell")
    cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0.0, 0.432, 0.027).to_itype(layout.dbu))
    cell.shapes(layout.layer(7, 0)).insert(db.DBox(0.081, 0, 0.099, 0.27).to_itype(layout.dbu))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0.126, 0.054, 0.144, 0.216).to_itype(layout.dbu))
    cell.shapes(layout.layer(19, 251)).insert(db.Text("A", db.Trans(db.Point(540, 540))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, db.Point(0, 4320))))

    for number, (name, layer) in enumerate(LAYERS.items()):
        shift = m5_shift if name == "M5" else 0
        box = db.DBox(0.2 + shift, 0.3 + 0.1 * number, 1.2 + shift, 0.336 + 0.1 * number)
        top.shapes(layout.layer(layer, 0)).insert(box.to_itype(layout.dbu))
    layout.write(path)


here = os.path.dirname(os.path.abspath(__file__))
write(os.path.join(here, "base.gds"), 0)
write(os.path.join(here, "changed.gds"), 0.144)
