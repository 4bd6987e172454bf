import argparse
import os
import re
import sys

import klayout.db as db
import numpy

STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]


def fail(message):
    print("report_mask_changes: " + message)
    sys.exit(1)


def layer_numbers(technology):
    with open(technology) as source:
        text = source.read()
    return {name: int(number) for name, number in re.findall(r"'(\w+) : (\d+)/0'", text)}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    top = tops[0]

    # Deeper levels are folded into the cells that the top places, so that every shape lies one
    # placement below the top.
    for index in list(top.each_child_cell()):
        if layout.cell(index).child_cells():
            layout.cell(index).flatten(False)
    return layout, top


# A polygon is kept as a row (form, x, y): its form is the polygon moved to put the lower left
# corner of its box at the origin, numbered across both layouts, and x, y place that corner. Two
# polygons are equal exactly when their rows are, so the flat shapes can be compared as integer
# arrays, with a placed cell's rows made once per cell and orientation.
class Forms:
    def __init__(self):
        self.numbers = {}

    def row(self, layer, datatype, polygon):
        box = polygon.bbox()
        key = (layer, datatype, polygon.moved(-box.left, -box.bottom))
        return self.numbers.setdefault(key, len(self.numbers)), box.left, box.bottom


class Flat:
    def __init__(self, layout, top, forms):
        self.layout = layout
        self.top = top
        self.forms = forms
        self.cache = {}
        self.simple = {(top.cell_index(), 0): [(0, 0)]}
        self.complex = []
        for instance in top.each_inst():
            cell = instance.cell_index
            if instance.is_complex():
                self.complex += [(cell, trans) for trans in instance.cell_inst.each_cplx_trans()]
            elif instance.size() == 1:
                trans = instance.trans
                self.simple.setdefault((cell, trans.rot), []).append((trans.disp.x, trans.disp.y))
            else:
                for trans in instance.cell_inst.each_trans():
                    self.simple.setdefault((cell, trans.rot), []).append((trans.disp.x, trans.disp.y))
        self.simple = {key: numpy.array(places, dtype=numpy.int64) for key, places in self.simple.items()}

        self.indexes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.indexes.setdefault(info.layer, []).append(index)

    def cell_rows(self, cell, code, layer):
        key = (cell, code, layer)
        if key not in self.cache:
            rotation = db.Trans(code % 4, code >= 4, 0, 0)
            rows, datatypes = [], set()
            for index in self.indexes.get(layer, []):
                datatype = self.layout.get_info(index).datatype
                for shape in self.layout.cell(cell).shapes(index).each():
                    polygon = shape.polygon
                    if polygon is None:
                        continue
                    rows.append(self.forms.row(layer, datatype, polygon.transformed(rotation)))
                    datatypes.add(datatype)
            self.cache[key] = (numpy.array(rows, dtype=numpy.int64).reshape(-1, 3), datatypes)
        return self.cache[key]

    def rows(self, layer):
        parts, datatypes = [numpy.zeros((0, 3), dtype=numpy.int64)], set()
        for (cell, code), places in self.simple.items():
            block, used = self.cell_rows(cell, code, layer)
            if not len(block):
                continue
            datatypes |= used
            flat = numpy.empty((len(places), len(block), 3), dtype=numpy.int64)
            flat[:, :, 0] = block[:, 0]
            flat[:, :, 1] = block[:, 1] + places[:, 0, None]
            flat[:, :, 2] = block[:, 2] + places[:, 1, None]
            parts.append(flat.reshape(-1, 3))

        # magnified or off-grid placements, shape by shape
        rows = []
        for cell, trans in self.complex:
            for index in self.indexes.get(layer, []):
                datatype = self.layout.get_info(index).datatype
                for shape in self.layout.cell(cell).shapes(index).each():
                    if shape.polygon is not None:
                        rows.append(self.forms.row(layer, datatype, shape.polygon.transformed(trans)))
                        datatypes.add(datatype)
        parts.append(numpy.array(rows, dtype=numpy.int64).reshape(-1, 3))
        return numpy.concatenate(parts), datatypes

    def shapes_of(self, layer):
        return db.RecursiveShapeIterator(self.layout, self.top, self.indexes.get(layer, []))


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, x, y, tile, area, dbu, clip):
        self.total += area


def xor_area(base, changed, layer, threads):
    processor = db.TilingProcessor()
    processor.input("base", base.shapes_of(layer))
    processor.input("changed", changed.shapes_of(layer))
    processor.dbu = base.layout.dbu
    processor.tile_size(20, 20)
    processor.threads = threads
    total = AreaSum()
    processor.output("total", total)
    # a layout smaller than a tile is processed whole, without a _tile
    processor.queue("_output(total, _tile ? ((base & _tile) ^ (changed & _tile)).area : (base ^ changed).area)")
    processor.execute("report_mask_changes xor")
    return total.total * base.layout.dbu ** 2


# shapes that one side holds more often than the other, counted on each side
def compare(base, changed):
    rows = numpy.concatenate([base, changed])
    if not len(rows):
        return 0, 0
    side = numpy.concatenate([numpy.zeros(len(base), dtype=numpy.int64), numpy.ones(len(changed), dtype=numpy.int64)])
    order = numpy.lexsort((rows[:, 2], rows[:, 1], rows[:, 0]))
    rows, side = rows[order], side[order]
    first = numpy.ones(len(rows), dtype=bool)
    first[1:] = (rows[1:] != rows[:-1]).any(axis=1)
    starts = numpy.flatnonzero(first)
    in_changed = numpy.add.reduceat(side, starts)
    in_base = numpy.diff(numpy.append(starts, len(rows))) - in_changed
    surplus = in_changed - in_base
    return int(surplus[surplus > 0].sum()), int(-surplus[surplus < 0].sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS before the change")
    parser.add_argument("--changed", required=True, help="GDS after the change")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the layer numbers")
    parser.add_argument("--out", required=True, help="TSV table of the changes per layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change (base for the layers below M1)")
    arguments = parser.parse_args()

    for path in (arguments.lyt, arguments.base, arguments.changed):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    numbers = layer_numbers(arguments.lyt)
    missing = [name for name in STACK if name not in numbers]
    if missing:
        fail("%s has no layer %s" % (arguments.lyt, ", ".join(missing)))
    unknown = [name for name in arguments.held if name not in STACK + ["base"]]
    if unknown:
        fail("no layer %s among M1 to M7, V1 to V6 and base" % ", ".join(unknown))

    base_layout, base_top = read(arguments.base)
    changed_layout, changed_top = read(arguments.changed)
    if base_top.name != changed_top.name:
        fail("top cells differ: %s in %s, %s in %s" % (base_top.name, arguments.base, changed_top.name, arguments.changed))
    if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (base_layout.dbu, changed_layout.dbu))

    forms = Forms()
    base = Flat(base_layout, base_top, forms)
    changed = Flat(changed_layout, changed_top, forms)
    print("report_mask_changes: %s against %s, top cell %s, polygons of every datatype compared, labels left out"
          % (arguments.changed, arguments.base, base_top.name))

    results = []
    for name in STACK:
        layer = numbers[name]
        base_rows, base_datatypes = base.rows(layer)
        changed_rows, changed_datatypes = changed.rows(layer)
        added, removed = compare(base_rows, changed_rows)
        area = xor_area(base, changed, layer, arguments.threads) if added or removed else 0.0
        gds = " ".join("%d/%d" % (layer, datatype) for datatype in sorted(base_datatypes | changed_datatypes))
        results.append((name, gds or "%d/-" % layer, added, removed, "%.4f" % area))
        print("report_mask_changes: %s added %d removed %d area %.4f um2 (%s)" % (name, added, removed, area, gds or "no shapes"))

    # every other layer, as one
    stack_numbers = {numbers[name] for name in STACK}
    others = sorted((set(base.indexes) | set(changed.indexes)) - stack_numbers)
    added = removed = 0
    pairs = set()
    for layer in others:
        base_rows, base_datatypes = base.rows(layer)
        changed_rows, changed_datatypes = changed.rows(layer)
        layer_added, layer_removed = compare(base_rows, changed_rows)
        added += layer_added
        removed += layer_removed
        pairs |= {(layer, datatype) for datatype in base_datatypes | changed_datatypes}
    gds = " ".join("%d/%d" % pair for pair in sorted(pairs))
    results.append(("base", gds, added, removed, "-"))
    if added or removed:
        print("report_mask_changes: base layers: added %d removed %d (%s)" % (added, removed, gds))
    else:
        print("report_mask_changes: base layers: unchanged (%s)" % gds)

    with open(arguments.out, "w") as table:
        table.write("layer\tgds\tadded\tremoved\tarea_um2\n")
        for row in results:
            table.write("\t".join(str(value) for value in row) + "\n")

    remade = [row[0] for row in results if row[2] or row[3]]
    held = [name for name in remade if name in arguments.held]
    for name in held:
        print("FAIL held layer %s changed" % name)
    print("report_mask_changes: masks to remake: %s" % (" ".join(remade) if remade else "none"))
    if held:
        sys.exit(1)


if __name__ == "__main__":
    main()
