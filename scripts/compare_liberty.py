import argparse
import os
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
KNOWN_GROUPS = {
    None: ("library",),
    "library": ("lu_table_template", "type", "cell"),
    "lu_table_template": (),
    "type": (),
    "cell": ("pg_pin", "pin", "bus"),
    "pg_pin": (),
    "bus": ("pin",),
    "pin": ("timing",),
    "timing": TABLES,
}
for table in TABLES:
    KNOWN_GROUPS[table] = ()
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
SHOWN = 10

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []


def tokens(path):
    try:
        with open(path, encoding="ascii") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable("%s line %d: cannot read %r" % (path, line, text[position:position + 20]))
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


# Liberty's three statements: name : value ;  name ( args ) ;  name ( args ) { ... }
def parse(path):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Unreadable("%s: ends inside a group" % path)
        word, line = stream[position]
        if expected is not None and word != expected:
            raise Unreadable("%s line %d: %r where %r was expected" % (path, line, word, expected))
        position += 1
        return word, line

    def body(group):
        nonlocal position
        while True:
            if position >= len(stream):
                if group.name is None:
                    return
                raise Unreadable("%s: group %s of line %d is not closed" % (path, group.name, group.line))
            word, line = stream[position]
            if word == "}":
                if group.name is None:
                    raise Unreadable("%s line %d: } without a group" % (path, line))
                position += 1
                return
            name, line = take()
            allowed = KNOWN_GROUPS.get(group.name, ())
            following, _ = take()
            if following == ":":
                value, _ = take()
                group.attributes[name] = value.strip('"')
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
                continue
            if following != "(":
                raise Unreadable("%s line %d: %r after %s" % (path, line, following, name))
            args = []
            while True:
                word, _ = take()
                if word == ")":
                    break
                if word != ",":
                    args.append(word.strip('"'))
            if position < len(stream) and stream[position][0] == "{":
                position += 1
                if name not in allowed:
                    raise Unreadable("%s line %d: unparsed group %s in %s" % (path, line, name, group.name or "the file"))
                child = Group(name, args, line)
                group.groups.append(child)
                body(child)
                continue
            group.attributes.setdefault(name, [])
            if isinstance(group.attributes[name], list):
                group.attributes[name].append(args)
            if position < len(stream) and stream[position][0] == ";":
                position += 1

    top = Group(None, [], 0)
    body(top)
    libraries = [group for group in top.groups if group.name == "library"]
    if len(libraries) != 1:
        raise Unreadable("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]
    except ValueError:
        raise Unreadable("%s line %d: a number list that does not read: %r" % (path, line, text[:40]))


def index_of(group, name, template, path):
    if name in group.attributes:
        return numbers(group.attributes[name][0][0], path, group.line)
    return template.get(name, [])


# first and middle entry of a table, with the index values that place them
def table_points(group, templates, path):
    if not group.args:
        raise Unreadable("%s line %d: %s has no template" % (path, group.line, group.name))
    template_name = group.args[0]
    if template_name != "scalar" and template_name not in templates:
        raise Unreadable("%s line %d: no template %s" % (path, group.line, template_name))
    template = templates.get(template_name, {})
    if "values" not in group.attributes:
        raise Unreadable("%s line %d: %s without values" % (path, group.line, group.name))
    rows = [numbers(text, path, group.line) for text in group.attributes["values"][0]]
    first_index = index_of(group, "index_1", template, path)
    second_index = index_of(group, "index_2", template, path)
    if len(rows) == 1 and second_index == [] and len(rows[0]) == max(len(first_index), 1):
        row = rows[0]
        middle = len(row) // 2
        points = {"first": (row[0], tuple(first_index[:1])), "middle": (row[middle], tuple(first_index[middle:middle + 1]))}
    else:
        if len(rows) != len(first_index) or any(len(row) != len(second_index) for row in rows):
            raise Unreadable("%s line %d: %s does not fit its index" % (path, group.line, group.name))
        across = len(rows) // 2
        down = len(second_index) // 2
        points = {"first": (rows[0][0], (first_index[0], second_index[0])),
                  "middle": (rows[across][down], (first_index[across], second_index[down]))}
    return points


def pins_of(cell):
    for group in cell.groups:
        if group.name == "pin":
            yield group
        elif group.name == "bus":
            for member in group.groups:
                yield member


# ports with their capacitances, and every table of every arc at its first and middle entry
def read_view(path):
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.name == "lu_table_template":
            templates[group.args[0]] = {name: numbers(group.attributes[name][0][0], path, group.line)
                                        for name in ("index_1", "index_2") if name in group.attributes}
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1:
        raise Unreadable("%s: %d cells where one was expected" % (path, len(cells)))
    ports = {}
    arcs = {}
    for pin in pins_of(cells[0]):
        name = pin.args[0]
        if name in ports:
            raise Unreadable("%s line %d: pin %s twice" % (path, pin.line, name))
        ports[name] = {"direction": pin.attributes.get("direction", "")}
        for key in CAPACITANCES:
            if key in pin.attributes:
                ports[name][key] = numbers(pin.attributes[key], path, pin.line)[0]
        for timing in pin.groups:
            # the writer gives the early times of an arc a group of their own, marked by an sdf_cond
            key = (name, timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational"),
                   "early" if "sdf_cond" in timing.attributes else "late")
            if key in arcs:
                raise Unreadable("%s line %d: arc %s twice" % (path, timing.line, " ".join(key)))
            arcs[key] = {table.name: table_points(table, templates, path) for table in timing.groups}
    return ports, arcs


def category(key, table):
    pin, related, kind, side = key
    if kind in ("rising_edge", "falling_edge"):
        return "%s from %s" % ("output slew" if table.endswith("transition") else "clock-to-output", related)
    if kind.startswith("setup"):
        return "setup to %s" % related
    if kind.startswith("hold"):
        return "hold to %s" % related
    return "%s on %s" % (kind.replace("_", " "), pin)


def main():
    parser = argparse.ArgumentParser(description="Compare two sets of hand-off Liberty views, new minus base.")
    parser.add_argument("--base", required=True, help="folder of the base views")
    parser.add_argument("--new", required=True, help="folder of the views compared with them")
    parser.add_argument("--design", default="hj_slice")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--out", required=True, help="table of every figure compared (tab-separated)")
    options = parser.parse_args()

    faults = []
    rows = []
    summary = {}
    index_moved = {"first": 0, "middle": 0}
    for corner in options.corners.split():
        for mode in options.modes.split():
            case = "%s %s" % (corner, mode)
            views = {}
            for side, folder in (("base", options.base), ("new", options.new)):
                path = os.path.join(folder, "%s_%s_%s.lib" % (options.design, corner, mode))
                if not os.path.isfile(path):
                    faults.append("%s: no %s view %s" % (case, side, path))
                    continue
                try:
                    views[side] = read_view(path)
                except Unreadable as error:
                    faults.append("%s: %s" % (case, error))
            if len(views) != 2:
                continue
            (base_ports, base_arcs), (new_ports, new_arcs) = views["base"], views["new"]

            for name in sorted(set(base_ports) ^ set(new_ports)):
                faults.append("%s: port %s only in the %s views" % (case, name, "base" if name in base_ports else "new"))
            for name in sorted(set(base_ports) & set(new_ports)):
                for key in CAPACITANCES:
                    if (key in base_ports[name]) != (key in new_ports[name]):
                        faults.append("%s: %s of %s in one view only" % (case, key, name))
                        continue
                    if key not in base_ports[name]:
                        continue
                    before, after = base_ports[name][key], new_ports[name][key]
                    rows.append((corner, mode, name, "-", key, "-", "-", "-", before, after, after - before, "", ""))
                    if key == "capacitance" and base_ports[name]["direction"] == "input":
                        summary.setdefault(("input pin capacitance", "fF"), []).append((after - before, case, name))

            for key in sorted(set(base_arcs) ^ set(new_arcs)):
                faults.append("%s: arc %s only in the %s views" % (case, " ".join(key), "base" if key in base_arcs else "new"))
            for key in sorted(set(base_arcs) & set(new_arcs)):
                before_tables, after_tables = base_arcs[key], new_arcs[key]
                for table in sorted(set(before_tables) ^ set(after_tables)):
                    faults.append("%s: table %s of arc %s in one view only" % (case, table, " ".join(key)))
                for table in sorted(set(before_tables) & set(after_tables)):
                    for point in ("first", "middle"):
                        before, before_index = before_tables[table][point]
                        after, after_index = after_tables[table][point]
                        moved = any(abs(a - b) > 1e-3 * max(abs(a), abs(b), 1.0) for a, b in zip(before_index, after_index))
                        index_moved[point] += moved
                        rows.append((corner, mode, key[0], key[1], key[2], key[3], table, point, before, after, after - before,
                                     ",".join("%g" % value for value in before_index),
                                     ",".join("%g" % value for value in after_index)))
                        if key[3] == "late" and point == "first":
                            summary.setdefault((category(key, table), "ps"), []).append((after - before, case, "%s %s" % (key[0], table)))

    with open(options.out, "w") as out:
        out.write("corner\tmode\tpin\trelated\tkind\tside\ttable\tpoint\tbase\tnew\tdifference\tbase index\tnew index\n")
        for row in rows:
            out.write("\t".join("%.4f" % item if isinstance(item, float) else str(item) for item in row) + "\n")

    print("compare_liberty: %d figures compared, new minus base, in %s" % (len(rows), options.out))
    cases = ["%s %s" % (corner, mode) for mode in options.modes.split() for corner in options.corners.split()]
    print("compare_liberty: mean difference by kind at each corner and mode, late arcs at the first index, ps (fF for capacitance):")
    print("compare_liberty:   %-34s %s" % ("kind", " ".join("%8s" % case.upper().replace(" ", "_") for case in cases)))
    everything = {}
    for (kind, unit), items in sorted(summary.items()):
        means = []
        for case in cases:
            differences = [item[0] for item in items if item[1] == case]
            means.append("%+8.2f" % (sum(differences) / len(differences)) if differences else "%8s" % "-")
        print("compare_liberty:   %-34s %s" % (kind, " ".join(means)))
        for difference, case, where in items:
            corner, mode = case.split()
            everything.setdefault((round(difference, 2), unit, kind, corner, where), []).append(mode)
    # a figure that both modes share is listed once
    print("compare_liberty: largest differences:")
    for (difference, unit, kind, corner, where), modes in sorted(everything.items(), key=lambda item: (-abs(item[0][0]), item[0][2:]))[:SHOWN]:
        print("compare_liberty:   %+8.2f %s  %s, %s %s, %s" % (difference, unit, kind, corner, " and ".join(modes), where))
    if any(index_moved.values()):
        print("compare_liberty: points at other index values in the two views: %d first, %d middle" % (
            index_moved["first"], index_moved["middle"]))
    for fault in faults[:SHOWN]:
        print("FAIL %s" % fault)
    if len(faults) > SHOWN:
        print("FAIL and %d more" % (len(faults) - SHOWN))
    if faults or not rows:
        print("compare_liberty: %d faults" % len(faults))
        return 1
    print("compare_liberty: every port and arc in both views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
