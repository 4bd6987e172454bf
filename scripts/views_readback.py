import argparse
import csv
import re
import sys


def fail(text):
    sys.exit("views_readback: " + text)


def wrapper(arguments):
    with open(arguments.netlist) as source:
        text = source.read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(arguments.design), text, re.M | re.S)
    if not header:
        fail("%s has no module %s" % (arguments.netlist, arguments.design))
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", header[2], re.M)
    supplies = set(arguments.supplies)
    declarations = [(way, width.strip(), name) for way, width, name in declarations if name not in supplies]
    if not declarations:
        fail("%s declares no ports" % arguments.netlist)
    names = [name for _, _, name in declarations]
    lines = ["module %s (%s);" % (arguments.top, ", ".join(names))]
    lines += ["  %s %s%s;" % (way, width + " " if width else "", name) for way, width, name in declarations]
    lines.append("  %s u_slice (%s);" % (arguments.design, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(arguments.out, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print("views_readback: %s, %s with %d ports" % (arguments.out, arguments.top, len(names)))


def clock_terms(path):
    with open(path) as source:
        text = source.read()
    periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    margins = {(side, name): float(value) for side, value, name in
               re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]", text, re.M)}
    if not periods:
        fail("%s creates no clock" % path)
    return periods, margins


def figures(path):
    rows = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows[(row["port"], row["delay"])] = row
    if not rows:
        fail("%s holds no port" % path)
    return rows


def interface(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in ("rst_n", "presetn", "scan_en"):
        return base
    prefix = next((prefix for prefix in ("s_tuple_", "m_match_", "apb_", "scan_") if base.startswith(prefix)), base)
    return "%s* %s" % (prefix, direction)


def arc(row, periods, margins):
    """The port's arc as the clock pin sees it, without the SDC's uncertainty."""
    if row["clock"] == "-":
        return None
    start, end, slack = (float(row[key]) for key in ("start", "end", "slack"))
    if row["direction"] == "output":
        return end
    clock = row["clock"]
    if row["delay"] == "max":
        return periods[clock] - margins.get(("setup", clock), 0) - start - slack
    return start - slack - margins.get(("hold", clock), 0)


def compare(arguments):
    periods, margins = clock_terms(arguments.sdc)
    model, block = figures(arguments.model), figures(arguments.block)
    if set(model) != set(block):
        only = sorted(set(model) ^ set(block))
        fail("the model and the block list different ports, %s among them" % ", ".join(p for p, _ in only[:5]))

    rows, groups = [], {}
    for key in sorted(block):
        port, delay = key
        laid, modelled = block[key], model[key]
        check = {("input", "max"): "setup", ("input", "min"): "hold",
                 ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}[
                     (laid["direction"], delay)]
        liberty, timed, gap = arc(modelled, periods, margins), arc(laid, periods, margins), None
        if liberty is None and timed is None:
            state = "untimed in both"
        elif liberty is None or timed is None:
            state = "timed in the %s only" % ("block" if liberty is None else "model")
        else:
            state = "timed in both"
            gap = float(modelled["slack"]) - float(laid["slack"])
        rows.append([port, check, laid["clock"], state, liberty, timed, gap])
        groups.setdefault((interface(port, laid["direction"]), check, state), []).append((liberty, timed, gap))

    with open(arguments.out, "w") as sink:
        sink.write("\t".join(["port", "check", "clock", "state", "liberty_ps", "block_ps", "slack_difference_ps"]) + "\n")
        for row in rows:
            sink.write("\t".join("-" if value is None else "%.2f" % value if isinstance(value, float) else value
                                 for value in row) + "\n")

    print("%-22s %-24s %-24s %5s %9s %9s %9s" % ("ports", "check", "state", "count", "liberty", "block", "slack gap"))
    for (name, check, state), members in sorted(groups.items()):
        late = not check.endswith("early")
        pick = max if late else min
        liberty = [value[0] for value in members if value[0] is not None]
        timed = [value[1] for value in members if value[1] is not None]
        gaps = [value[2] for value in members if value[2] is not None]
        print("%-22s %-24s %-24s %5d %9s %9s %9s" % (
            name, check, state, len(members),
            "%.1f" % pick(liberty) if liberty else "-", "%.1f" % pick(timed) if timed else "-",
            "%+.1f" % max(gaps, key=abs) if gaps else "-"))


def read_spef(path):
    """Each net's total capacitance and the sum of its resistors, by name."""
    names, nets, net, resistance = {}, {}, None, 0.0
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net, resistance, section = names.get(key, key), 0.0, None
                nets[net] = [float(total), 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net][1] = resistance
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                resistance += float(line.split()[3])
    if not nets:
        fail("%s holds no net" % path)
    return nets


def spef(arguments):
    ours, theirs = read_spef(arguments.ours), read_spef(arguments.theirs)
    shared = sorted(set(ours) & set(theirs))
    print("views_readback: %d nets here, %d in %s, %d in both" % (len(ours), len(theirs), arguments.theirs, len(shared)))
    for index, quantity in ((0, "capacitance"), (1, "resistance")):
        total_ours = sum(ours[net][index] for net in shared)
        total_theirs = sum(theirs[net][index] for net in shared)
        gaps = sorted((abs(ours[net][index] - theirs[net][index]) / max(theirs[net][index], 1e-30), net) for net in shared)
        within = sum(1 for gap, _ in gaps if gap <= 0.01)
        print("views_readback: %s %.6g here against %.6g (%+.3f%%), %d of %d nets within 1%%, widest gap %.1f%% on %s" % (
            quantity, total_ours, total_theirs, 100 * (total_ours / total_theirs - 1), within, len(shared),
            100 * gaps[-1][0], gaps[-1][1]))


def def_pins(path):
    """The layout's pins: name, direction and absolute shapes in DEF units."""
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail("%s has no PINS" % path)
    pins = {}
    for entry in section[1].split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)[1]
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if placed[3] != "N":
                fail("pin %s is placed %s, which is not handled" % (name, placed[3]))
            x, y = int(placed[1]), int(placed[2])
            for layer, *box in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.append((layer, (x + x0) * 1000 // units, (y + y0) * 1000 // units,
                               (x + x1) * 1000 // units, (y + y1) * 1000 // units))
        pins[name] = (direction, sorted(shapes))
    return pins


def lef_pins(path):
    with open(path) as source:
        text = source.read()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)[1]
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
        pins[name] = (direction, sorted(shapes))
    return pins


def pins(arguments):
    layout, abstract = def_pins(arguments.definition), lef_pins(arguments.lef)
    faults = []
    for name in sorted(set(layout) | set(abstract)):
        if name not in abstract or name not in layout:
            faults.append("%s only in the %s" % (name, "layout" if name in layout else "LEF"))
            continue
        (way, shapes), (lef_way, lef_shapes) = layout[name], abstract[name]
        if way != lef_way:
            faults.append("%s is %s in the layout and %s in the LEF" % (name, way, lef_way))
        if name in arguments.supplies:
            if not lef_shapes or not set(lef_shapes) <= set(shapes):
                faults.append("%s has LEF shapes that the layout's pin lacks" % name)
        elif shapes != lef_shapes:
            faults.append("%s has shapes %s in the layout and %s in the LEF" % (name, shapes, lef_shapes))
    for fault in faults:
        print("FAIL " + fault)
    supply = sum(len(abstract[name][1]) for name in arguments.supplies if name in abstract)
    print("views_readback: %d pins of the layout, %d of the LEF, %d faults; %d supply shapes kept of %d" % (
        len(layout), len(abstract), len(faults), supply,
        sum(len(layout[name][1]) for name in arguments.supplies if name in layout)))
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("wrapper", help="a top that holds the block as one instance")
    making.add_argument("--netlist", required=True)
    making.add_argument("--design", default="hj_slice")
    making.add_argument("--top", default="hj_slice_wrapper")
    making.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    making.add_argument("--out", required=True)
    comparing = commands.add_parser("compare", help="the model's port figures against the block's")
    comparing.add_argument("--model", required=True)
    comparing.add_argument("--block", required=True)
    comparing.add_argument("--sdc", required=True, help="the constraints both were timed with")
    comparing.add_argument("--out", required=True)
    matching = commands.add_parser("spef", help="each net's parasitics against another extraction")
    matching.add_argument("--ours", required=True)
    matching.add_argument("--theirs", required=True)
    checking = commands.add_parser("pins", help="the LEF's pins against the layout's")
    checking.add_argument("--lef", required=True)
    checking.add_argument("--def", dest="definition", required=True)
    checking.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    {"wrapper": wrapper, "compare": compare, "spef": spef, "pins": pins}[arguments.command](arguments)


if __name__ == "__main__":
    main()
