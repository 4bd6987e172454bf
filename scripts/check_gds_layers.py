import argparse
import re
import sys

import klayout.db as db


def layer_numbers(technology):
    with open(technology) as source:
        text = source.read()
    return {name: int(number) for name, number in re.findall(r"'(\w+) : (\d+)/0'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the layer numbers")
    parser.add_argument("--empty", nargs="+", default=["V7", "M8", "V8", "M9", "V9"])
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.lyt)
    missing = [name for name in arguments.empty if name not in numbers]
    if missing:
        sys.exit("check_gds_layers: %s has no layer %s" % (arguments.lyt, ", ".join(missing)))
    names = {number: name for name, number in numbers.items()}

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("check_gds_layers: %s has %d top cells" % (arguments.gds, len(tops)))
    top = tops[0]

    # flat shape counts from each cell's own shapes and the number of its placements; every
    # datatype counts, drawing, pins and labels alike
    placements = {top.cell_index(): 1}
    for index in reversed(list(layout.each_cell_bottom_up())):
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = sum(layout.cell(index).shapes(layer).size() * count for index, count in placements.items())
        if shapes:
            counts[(info.layer, info.datatype)] = shapes

    print("%-8s %-9s %12s" % ("layer", "gds", "shapes"))
    for (number, datatype), shapes in sorted(counts.items()):
        print("%-8s %-9s %12d" % (names.get(number, "?"), "%d/%d" % (number, datatype), shapes))

    forbidden = {numbers[name] for name in arguments.empty}
    found = sorted((key, shapes) for key, shapes in counts.items() if key[0] in forbidden)
    for (number, datatype), shapes in found:
        print("FAIL %d shapes on %s (%d/%d)" % (shapes, names[number], number, datatype))
    if found:
        print("check_gds_layers: %s has shapes on %s" % (top.name, ", ".join(sorted({names[key[0]] for key, _ in found}))))
        sys.exit(1)
    print("check_gds_layers: %s has no shape on %s" % (top.name, ", ".join(arguments.empty)))


if __name__ == "__main__":
    main()
