import argparse
import re
import sys
import tomllib

UNITS = 1000


def fail(text):
    sys.exit("views_lef: " + text)


def units(value):
    return round(float(value) * UNITS)


def microns(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


def layer_spacings(technology):
    with open(technology) as source:
        text = re.sub(r"#.*", "", source.read())
    spacings = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        # Routers take an obstruction as wide metal, so a pin's opening is the widest spacing of the layer.
        values = re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:\s+WIDTH\s+[\d.\s]+)+);", body, re.M)
        if table:
            values += [value for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table[1]) for value in row.split()]
        if values:
            spacings[name] = max(units(value) for value in values)
    return spacings


def die_area(definition):
    scale = None
    with open(definition) as source:
        for line in source:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                scale = int(found[1])
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and scale:
                return tuple(int(value) * UNITS // scale for value in found.groups())
            if line.startswith("COMPONENTS"):
                break
    fail("%s has no UNITS and DIEAREA ahead of its components" % definition)


def read_abstract(path):
    with open(path) as source:
        lines = source.read().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+", line)), None)
    if start is None:
        fail("%s has no MACRO" % path)
    head, header, pins, index = lines[:start], [lines[start]], [], start + 1
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("PIN ") or line == "OBS" or line.startswith("END "):
            break
        header.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].strip().startswith("PIN "):
        name = lines[index].split()[1]
        pin = {"name": name, "properties": [], "shapes": []}
        index += 1
        layer = None
        while not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[index]):
            line = lines[index].strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                pin["shapes"].append((layer, tuple(units(value) for value in line.split()[1:5])))
            elif line not in ("PORT", "END"):
                pin["properties"].append(line)
            index += 1
            if index == len(lines):
                fail("pin %s has no END" % name)
        pins.append(pin)
        index += 1
    return head, header, pins


def feed_points(path):
    with open(path, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    if not sources:
        fail("%s gives no feed points" % path)
    return {net: [(layer, units(x), units(y)) for layer, x, y in points] for net, points in sources.items()}


def grow(box, margin, die):
    x0, y0, x1, y1 = box
    return (max(x0 - margin, die[0]), max(y0 - margin, die[1]), min(x1 + margin, die[2]), min(y1 + margin, die[3]))


def subtract(die, holes):
    """The die less the holes, as rectangles: slabs between the holes' edges, joined upward."""
    edges = sorted({die[1], die[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    done, open_rects = [], {}
    for low, high in zip(edges, edges[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        free, x = [], die[0]
        for left, right in covered:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < die[2]:
            free.append((x, die[2]))
        for span in list(open_rects):
            if span not in free:
                done.append((span[0], open_rects.pop(span), span[1], low))
        for span in free:
            open_rects.setdefault(span, low)
    done.extend((span[0], bottom, span[1], die[3]) for span, bottom in open_rects.items())
    return sorted(done, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the router's abstract, with every layer blocked")
    parser.add_argument("--def", dest="definition", required=True, help="the layout, for its die")
    parser.add_argument("--technology", required=True, help="the stack's technology LEF, for the spacings")
    parser.add_argument("--sources", required=True, help="the feed points, as scripts/power_sources.tcl writes them")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spacings = layer_spacings(arguments.technology)
    missing = [layer for layer in arguments.layers if layer not in spacings]
    if missing:
        fail("%s gives no spacing for %s" % (arguments.technology, ", ".join(missing)))
    die = die_area(arguments.definition)
    head, header, pins = read_abstract(arguments.abstract)
    points = feed_points(arguments.sources)

    size = next((line for line in header if line.strip().startswith("SIZE ")), None)
    if size is None:
        fail("%s gives no SIZE" % arguments.abstract)
    width, height = (units(value) for value in size.split()[1:4:2])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        fail("the abstract is %s by %s um and the die %s by %s" % (
            microns(width), microns(height), microns(die[2] - die[0]), microns(die[3] - die[1])))
    outline = (0, 0, width, height)

    # Supply pins keep the straps that the feed points stand on; the other straps are blocked.
    faults = []
    for net, net_points in points.items():
        pin = next((pin for pin in pins if pin["name"] == net), None)
        if pin is None:
            faults.append("no pin %s" % net)
            continue
        kept = []
        for layer, x, y in net_points:
            strap = next((shape for shape in pin["shapes"] if shape[0] == layer and
                          shape[1][0] <= x - die[0] <= shape[1][2] and shape[1][1] <= y - die[1] <= shape[1][3]), None)
            if strap is None:
                faults.append("%s feed point (%s, %s) is on no %s strap" % (net, microns(x), microns(y), layer))
            elif strap not in kept:
                kept.append(strap)
        print("views_lef: %s on %d of %d straps, %d feed points" % (net, len(kept), len(pin["shapes"]), len(net_points)))
        pin["shapes"] = sorted(kept, key=lambda shape: shape[1])

    for pin in pins:
        if not pin["shapes"]:
            faults.append("pin %s has no shape" % pin["name"])
        for layer, box in pin["shapes"]:
            if layer not in arguments.layers:
                faults.append("pin %s is on %s" % (pin["name"], layer))
            if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                faults.append("pin %s reaches outside the die" % pin["name"])
    if faults:
        fail("\n  ".join(["the abstract does not serve:"] + faults))

    # Every layer is blocked over the whole die but for its pins, each with an opening around it.
    obstructions = {}
    for layer in arguments.layers:
        holes = [grow(box, spacings[layer], outline) for pin in pins for shape_layer, box in pin["shapes"]
                 if shape_layer == layer]
        obstructions[layer] = subtract(outline, holes)

    out = head + header[:1]
    for line in header[1:]:
        if line.strip().startswith("SIZE "):
            out.append("  ORIGIN %s %s ;" % (microns(-die[0]), microns(-die[1])))
            out.append(line)
            out.append("  SYMMETRY X Y ;")
        else:
            out.append(line)
    # Signal pins come first and supply pins last, in whatever order the database holds them: a
    # database read from a DEF, as a metal-only change's is, holds them by name, VDD and VSS ahead.
    supply = [pin for pin in pins if any(line in ("USE POWER ;", "USE GROUND ;") for line in pin["properties"])]
    pins = [pin for pin in pins if pin not in supply] + supply
    for pin in pins:
        out.append("  PIN %s" % pin["name"])
        out.extend("    %s" % line for line in pin["properties"])
        out.append("    PORT")
        layer = None
        for shape_layer, box in pin["shapes"]:
            if shape_layer != layer:
                out.append("      LAYER %s ;" % shape_layer)
                layer = shape_layer
            out.append("        RECT %s ;" % " ".join(microns(value) for value in box))
        out.append("    END")
        out.append("  END %s" % pin["name"])
    out.append("  OBS")
    for layer in arguments.layers:
        out.append("    LAYER %s ;" % layer)
        out.extend("      RECT %s ;" % " ".join(microns(value) for value in box) for box in obstructions[layer])
    out.append("  END")
    out.append(header[0].replace("MACRO", "END", 1))
    out.append("END LIBRARY")
    with open(arguments.out, "w") as sink:
        sink.write("\n".join(out) + "\n")
    print("views_lef: %s, %d pins, obstructions %s" % (
        arguments.out, len(pins), ", ".join("%s %d" % (layer, len(obstructions[layer])) for layer in arguments.layers)))


if __name__ == "__main__":
    main()
