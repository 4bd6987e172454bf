import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN

# Coordinates are rounded to half the 1 nm database step and then compared exactly:
# a writer's float noise vanishes, a move by one grid step never does.
STEP = Decimal("0.0005")
SHOWN = 20
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("west", "east", "south", "north")
HEADER_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")
TOP_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
TOP_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")


class Unreadable(Exception):
    pass


class Words:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path, encoding="ascii") as source:
                for number, line in enumerate(source, 1):
                    for word in line.split():
                        if word.startswith("#"):
                            break
                        if word.endswith(";") and word != ";":
                            raise Unreadable("%s line %d: %s has its ; without a space" % (path, number, word))
                        self.items.append((word, number))
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        self.position = 0

    def fail(self, text):
        line = self.items[max(self.position, 1) - 1][1] if self.items else 0
        raise Unreadable("%s line %d: %s" % (self.path, line, text))

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def take(self, context):
        if self.done():
            self.fail("the file ends inside %s" % context)
        self.position += 1
        return self.items[self.position - 1][0]

    def expect(self, word, context):
        found = self.take(context)
        if found != word:
            self.fail("%s where %s should close %s" % (found, word, context))

    def statement(self, context):
        words = []
        while True:
            word = self.take(context)
            if word == ";":
                return words
            words.append(word)

    def number(self, text):
        try:
            value = Decimal(text)
        except InvalidOperation:
            value = None
        if value is None or not value.is_finite():
            self.fail("%s is not a number" % text)
        return (value / STEP).to_integral_value(ROUND_HALF_EVEN) * STEP


def shown(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else value


def read_abstract(path):
    words = Words(path)
    macros = []
    while not words.done():
        word = words.take("the library")
        if word == "MACRO":
            macros.append(read_macro(words))
        elif word in TOP_STATEMENTS:
            words.statement(word)
        elif word in TOP_BLOCKS:
            while words.peek() != "END":
                words.statement(word)
            words.take(word)
            words.expect(word, word)
        elif word == "END":
            words.expect("LIBRARY", "the library")
            if not words.done():
                words.fail("text after END LIBRARY")
        else:
            words.fail("unknown statement %s in the library" % word)
    if len(macros) != 1:
        raise Unreadable("%s has %d macros, the check takes one" % (path, len(macros)))
    return macros[0]


def read_macro(words):
    name = words.take("MACRO")
    macro = {"name": name, "header": {}, "pins": {}, "obstructions": Counter()}
    context = "MACRO %s" % name
    while True:
        word = words.take(context)
        if word in HEADER_KEYS:
            if word in macro["header"]:
                words.fail("a second %s in %s" % (word, context))
            macro["header"][word] = read_header(words, word)
        elif word == "PIN":
            pin = read_pin(words)
            if pin["name"] in macro["pins"]:
                words.fail("a second PIN %s" % pin["name"])
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            layer = None
            while words.peek() != "END":
                values = words.statement("OBS")
                if values and values[0] == "LAYER":
                    layer = values[1] if len(values) > 1 else None
                elif layer is None:
                    words.fail("OBS shape ahead of any LAYER in %s" % context)
                else:
                    macro["obstructions"][layer] += 1
            words.take("OBS")
        elif word == "END":
            words.expect(name, context)
            break
        else:
            words.fail("unknown statement %s in %s" % (word, context))
    if "SIZE" not in macro["header"]:
        words.fail("%s has no SIZE" % context)
    if not macro["pins"]:
        words.fail("%s has no pins" % context)
    return macro


def read_header(words, key):
    values = words.statement(key)
    if key == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            words.fail("SIZE is not width BY height")
        return (words.number(values[0]), "BY", words.number(values[2]))
    if key == "ORIGIN":
        if len(values) != 2:
            words.fail("ORIGIN is not two numbers")
        return tuple(words.number(value) for value in values)
    if key == "FOREIGN":
        if len(values) not in (1, 3, 4):
            words.fail("FOREIGN is not a name, a point and an orientation")
        return (values[0],) + tuple(words.number(value) for value in values[1:3]) + tuple(values[3:])
    if not values:
        words.fail("%s is empty" % key)
    return tuple(values)


def read_pin(words):
    name = words.take("PIN")
    pin = {"name": name, "DIRECTION": None, "USE": None, "SHAPE": None, "ports": 0, "shapes": Counter()}
    context = "PIN %s" % name
    while True:
        word = words.take(context)
        if word in ("DIRECTION", "USE", "SHAPE"):
            if pin[word] is not None:
                words.fail("a second %s in %s" % (word, context))
            pin[word] = " ".join(words.statement(word))
            if not pin[word]:
                words.fail("%s is empty in %s" % (word, context))
        elif word == "PORT":
            read_port(words, pin)
        elif word == "END":
            words.expect(name, context)
            return pin
        else:
            words.fail("unknown statement %s in %s" % (word, context))


def read_port(words, pin):
    pin["ports"] += 1
    context = "a PORT of PIN %s" % pin["name"]
    layer = None
    while True:
        word = words.take(context)
        if word == "END":
            return
        if word == "LAYER":
            values = words.statement(word)
            if len(values) != 1:
                words.fail("LAYER with more than a name in %s" % context)
            layer = values[0]
        elif word in ("RECT", "POLYGON"):
            values = [words.number(value) for value in words.statement(word)]
            if layer is None:
                words.fail("%s ahead of any LAYER in %s" % (word, context))
            if word == "RECT":
                if len(values) != 4:
                    words.fail("RECT without four numbers in %s" % context)
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(values) < 6 or len(values) % 2:
                words.fail("POLYGON without three or more points in %s" % context)
            pin["shapes"][(layer, word, tuple(values))] += 1
        else:
            words.fail("unknown statement %s in %s" % (word, context))


def outline(macro):
    return " ".join(shown(value) for value in macro["header"]["SIZE"])


def layer_counts(pin):
    counts = Counter()
    for (layer, _, _), count in pin["shapes"].items():
        counts[layer] += count
    return counts


def counts_text(counts):
    return ", ".join("%d on %s" % (count, layer) for layer, count in sorted(counts.items())) or "no shapes"


def shapes_text(shapes):
    listed = sorted(shapes.elements())
    text = "; ".join("%s %s" % (kind, " ".join(shown(value) for value in values)) for _, kind, values in listed[:2])
    if len(listed) > 2:
        text += " and %d more" % (len(listed) - 2)
    return text or "nothing"


def compare_kind(name, reference, candidate, findings):
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != candidate[key]:
            findings.append("pin %s: %s %s in the reference, %s in the candidate" % (
                name, key, reference[key] or "absent", candidate[key] or "absent"))
    if reference["ports"] != candidate["ports"]:
        findings.append("pin %s: %d PORTs in the reference, %d in the candidate" % (
            name, reference["ports"], candidate["ports"]))
    return reference["USE"] in SUPPLY_USES or candidate["USE"] in SUPPLY_USES


def compare_pin(name, reference, candidate, findings):
    supply = compare_kind(name, reference, candidate, findings)
    reference_counts, candidate_counts = layer_counts(reference), layer_counts(candidate)
    for layer in sorted(set(reference_counts) | set(candidate_counts)):
        ours = Counter({key: count for key, count in reference["shapes"].items() if key[0] == layer})
        theirs = Counter({key: count for key, count in candidate["shapes"].items() if key[0] == layer})
        if ours == theirs:
            continue
        if supply and reference_counts[layer] != candidate_counts[layer]:
            findings.append("pin %s: %s has %d shapes in the reference, %d in the candidate" % (
                name, layer, reference_counts[layer], candidate_counts[layer]))
        elif supply:
            findings.append("pin %s: %s has %d shapes in both, %d of them placed differently" % (
                name, layer, reference_counts[layer], sum((ours - theirs).values())))
        else:
            findings.append("pin %s: %s %s in the reference, %s in the candidate" % (
                name, layer, shapes_text(ours - theirs), shapes_text(theirs - ours)))
    if supply:
        print("supply %s: %s in the reference, %s in the candidate; shapes compared one by one, not only counted" % (
            name, counts_text(reference_counts), counts_text(candidate_counts)))
    return supply


def shape_sizes(pin):
    sizes = Counter()
    for (layer, kind, values), count in pin["shapes"].items():
        left, bottom = min(values[0::2]), min(values[1::2])
        sizes[(layer, kind, tuple(value - (bottom if index % 2 else left) for index, value in enumerate(values)))] += count
    return sizes


def sizes_text(sizes):
    listed = sorted(sizes.elements())
    text = "; ".join("%s %s of %s" % (layer, kind, " x ".join(shown(value) for value in values[2:4]) if kind == "RECT" else
                                      " ".join(shown(value) for value in values)) for layer, kind, values in listed[:2])
    if len(listed) > 2:
        text += " and %d more" % (len(listed) - 2)
    return text or "nothing"


# Where pins may move with the outline, a signal pin keeps its shapes' layers and sizes, and a supply
# pin its layers; the number of supply straps follows the outline.
def compare_moved_pin(name, reference, candidate, findings):
    supply = compare_kind(name, reference, candidate, findings)
    if supply:
        ours, theirs = layer_counts(reference), layer_counts(candidate)
        if set(ours) != set(theirs):
            findings.append("pin %s: shapes on %s in the reference, on %s in the candidate" % (
                name, " ".join(sorted(ours)) or "no layer", " ".join(sorted(theirs)) or "no layer"))
        print("supply %s: %s in the reference, %s in the candidate; layers compared, not places or counts" % (
            name, counts_text(ours), counts_text(theirs)))
    else:
        ours, theirs = shape_sizes(reference), shape_sizes(candidate)
        if ours != theirs:
            findings.append("pin %s: %s in the reference, %s in the candidate" % (
                name, sizes_text(ours - theirs), sizes_text(theirs - ours)))
    return supply


def pin_edge(pin, macro):
    width, _, height = macro["header"]["SIZE"]
    xs = [value for _, _, values in pin["shapes"] for value in values[0::2]]
    ys = [value for _, _, values in pin["shapes"] for value in values[1::2]]
    gaps = {"west": min(xs), "east": width - max(xs), "south": min(ys), "north": height - max(ys)}
    edge = min(EDGES, key=lambda side: gaps[side])
    along = (min(ys) + max(ys)) / 2 if edge in ("west", "east") else (min(xs) + max(xs)) / 2
    return edge, along


def compare_edges(reference, candidate, names, findings):
    by_edge = {edge: [] for edge in EDGES}
    for name in names:
        ours, theirs = reference["pins"][name], candidate["pins"][name]
        if not ours["shapes"] or not theirs["shapes"]:
            findings.append("pin %s has no shape to place on an edge" % name)
            continue
        (our_edge, our_along), (their_edge, their_along) = pin_edge(ours, reference), pin_edge(theirs, candidate)
        if our_edge != their_edge:
            findings.append("pin %s: on the %s edge in the reference, on the %s edge in the candidate" % (
                name, our_edge, their_edge))
        else:
            by_edge[our_edge].append((our_along, their_along, name))
    for edge, pins in by_edge.items():
        pins.sort()
        for (our_first, their_first, first), (our_second, their_second, second) in zip(pins, pins[1:]):
            if our_first == our_second or their_first < their_second:
                continue
            findings.append("pins %s and %s are in the other order along the %s edge: at %s and %s um in the reference, "
                            "%s and %s um in the candidate" % (first, second, edge, shown(our_first), shown(our_second),
                                                                shown(their_first), shown(their_second)))
    return ", ".join("%d %s" % (len(by_edge[edge]), edge) for edge in EDGES)


def compare(reference, candidate, mode):
    findings = []

    # outline, which may change in edge-order mode
    if reference["name"] != candidate["name"]:
        findings.append("macro %s in the reference, %s in the candidate" % (reference["name"], candidate["name"]))
    for key in HEADER_KEYS:
        if key == "SIZE" and mode == "edge-order":
            continue
        ours, theirs = reference["header"].get(key), candidate["header"].get(key)
        if ours != theirs:
            findings.append("%s %s in the reference, %s in the candidate" % (
                key, " ".join(map(shown, ours)) if ours else "absent", " ".join(map(shown, theirs)) if theirs else "absent"))

    # pin names and order
    reference_names, candidate_names = list(reference["pins"]), list(candidate["pins"])
    findings += ["pin %s is missing from the candidate" % name for name in reference_names if name not in candidate["pins"]]
    findings += ["pin %s is only in the candidate" % name for name in candidate_names if name not in reference["pins"]]
    shared = [name for name in reference_names if name in candidate["pins"]]
    candidate_order = [name for name in candidate_names if name in reference["pins"]]
    for place, (ours, theirs) in enumerate(zip(shared, candidate_order), 1):
        if ours != theirs:
            findings.append("pin order differs at place %d of %d shared pins: %s in the reference, %s in the candidate" % (
                place, len(shared), ours, theirs))
            break

    # each shared pin
    if mode == "exact":
        supplies = sum(compare_pin(name, reference["pins"][name], candidate["pins"][name], findings) for name in shared)
        return findings, len(shared), supplies, None
    supply_names = [name for name in shared
                    if compare_moved_pin(name, reference["pins"][name], candidate["pins"][name], findings)]
    edges = compare_edges(reference, candidate, [name for name in shared if name not in supply_names], findings)

    # obstructions by layer
    ours, theirs = sorted(reference["obstructions"]), sorted(candidate["obstructions"])
    if ours != theirs:
        findings.append("OBS on %s in the reference, on %s in the candidate" % (
            " ".join(ours) or "no layer", " ".join(theirs) or "no layer"))
    return findings, len(shared), len(supply_names), edges


def main():
    parser = argparse.ArgumentParser(description="compare the outline and pins of two LEF abstracts of one block")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--pins", choices=("exact", "edge-order"), default="exact",
                        help="exact: same outline and pin shapes; edge-order: the outline and pin places may differ, "
                             "each signal pin's edge and its order along the edge may not")
    arguments = parser.parse_args()

    try:
        reference, candidate = read_abstract(arguments.reference), read_abstract(arguments.candidate)
    except Unreadable as error:
        print("check_lef_compare: %s; nothing compared" % error)
        return 2

    print("reference: %s, macro %s, %d pins" % (arguments.reference, reference["name"], len(reference["pins"])))
    print("candidate: %s, macro %s, %d pins" % (arguments.candidate, candidate["name"], len(candidate["pins"])))
    if arguments.pins == "exact":
        print("OBS not compared: each implementation has its own obstructions")
        print("coordinates compared exactly after rounding to %s um" % STEP)
    else:
        print("OBS compared by layer alone: each implementation has its own obstructions")
        print("pins compared by edge and order along it, signal pin shapes by size after rounding to %s um, "
              "outline not held" % STEP)
    findings, pins, supplies, edges = compare(reference, candidate, arguments.pins)

    for finding in findings[:SHOWN]:
        print("FAIL " + finding)
    if len(findings) > SHOWN:
        print("not shown: %d more differences" % (len(findings) - SHOWN))

    if outline(reference) == outline(candidate):
        size = "outline %s" % outline(reference)
    else:
        size = "outline %s in the reference and %s in the candidate" % (outline(reference), outline(candidate))
    if findings:
        verdict = "%d difference%s" % (len(findings), "" if len(findings) == 1 else "s")
    elif edges is None:
        verdict = "same outline and pins"
    else:
        verdict = "same pins, on the same edges in the same order"
    placing = "" if edges is None else ", by edge (%s)" % edges
    print("check_lef_compare: %d pins compared (%d signal, %d supply)%s, %s, %s" % (
        pins, pins - supplies, supplies, placing, size, verdict))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
