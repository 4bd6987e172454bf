#!/usr/bin/env python3
# Cuts release 1.1's final layout down to what the floorplan check's pin rules read (outline, a row
# at the bottom and the top of the core, the macros and 17 of its signal pins) and writes that
# reference and the layouts that the pin rules must refuse into this folder:
# python3 tests/cases/check_floorplan_compact/make_cases.py build/hj_slice_eco/layout/hj_slice.def
import pathlib
import re
import sys

CASES = pathlib.Path(__file__).resolve().parent
MARGIN = 2160
ROW = 270
SITE = 54
PINS = ["s_tuple_tdata[8]", "s_tuple_tready", "s_tuple_tvalid", "s_tuple_tdata[44]",
        "m_match_tdata[64]", "m_match_tlast", "m_match_tready", "m_match_tvalid", "m_match_tdata[252]",
        "apb_paddr[0]", "scan_in[0]", "scan_en", "pclk", "presetn", "apb_paddr[2]", "clk", "rst_n"]


def read_layout(path):
    text = pathlib.Path(path).read_text()
    die = tuple(int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups())
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    macros = [" ".join(line.split()) for line in components.splitlines() if re.search(r" fake(ram|regfile)\w* ", line)]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "POWER" in words or "GROUND" in words:
            # one strap of each supply is enough for the reader to pass over
            first = statement.index("+ LAYER")
            statement = statement[:statement.index("+ LAYER", first + 1)] + statement[statement.index("+ FIXED"):]
        elif words[1] not in PINS:
            continue
        pins[words[1]] = " ".join(statement.split())
    missing = [name for name in PINS if name not in pins]
    if missing:
        sys.exit("make_cases: %s has no pin %s" % (path, ", ".join(missing)))
    return die, macros, pins


def place(statement, x, y, shape=None):
    statement = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", "+ PLACED ( %d %d )" % (x, y), statement)
    if shape:
        statement = re.sub(r"\+ LAYER \S+ \( [-\d ]+ \) \( [-\d ]+ \)", "+ LAYER " + shape, statement)
    return statement


def position(statement):
    return [int(value) for value in re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", statement).groups()]


def write(name, die, macros, pins, note):
    width = (die[2] - 2 * MARGIN) // SITE
    lines = ["# %s" % note, "# cut from release 1.1's final layout by tests/cases/check_floorplan_compact/make_cases.py",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hj_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( %d %d ) ( %d %d ) ;" % die,
             "ROW ROW_0 asap7sc7p5t %d %d FS DO %d BY 1 STEP %d 0 ;" % (MARGIN, MARGIN, width, SITE),
             "ROW ROW_1 asap7sc7p5t %d %d N DO %d BY 1 STEP %d 0 ;" % (MARGIN, die[3] - MARGIN - ROW, width, SITE),
             "COMPONENTS %d ;" % len(macros)]
    lines += ["    %s" % macro for macro in macros]
    lines += ["END COMPONENTS", "PINS %d ;" % len(pins)]
    lines += ["    %s ;" % statement for statement in pins.values()]
    lines += ["END PINS", "SPECIALNETS 2 ;", "    - VDD + USE POWER ;", "    - VSS + USE GROUND ;", "END SPECIALNETS"]
    signals = [pin for pin, statement in pins.items() if "USE SIGNAL" in statement]
    lines.append("NETS %d ;" % len(signals))
    lines += ["    - %s ( PIN %s ) + USE SIGNAL ;" % (pin, pin) for pin in signals]
    lines += ["END NETS", "END DESIGN"]
    (CASES / name).write_text("\n".join(lines) + "\n")


die, macros, pins = read_layout(sys.argv[1])
write("reference.def", die, macros, pins, "release 1.1's pins, on their edges and in their order")

# m_match_tvalid on the north edge, over the chain store
case = dict(pins)
case["m_match_tvalid"] = place(case["m_match_tvalid"], 100020, die[3] - 42, "M5 ( -12 -42 ) ( 12 42 )")
write("wrong_edge.def", die, macros, case, "m_match_tvalid moved from the east edge to the north edge")

# two pins of the east edge swapped
case = dict(pins)
first, second = position(case["m_match_tdata[64]"]), position(case["m_match_tready"])
case["m_match_tdata[64]"] = place(case["m_match_tdata[64]"], *second)
case["m_match_tready"] = place(case["m_match_tready"], *first)
write("swapped.def", die, macros, case, "m_match_tdata[64] and m_match_tready swapped along the east edge")

# an APB pin between clk and rst_n
case = dict(pins)
case["apb_paddr[2]"] = place(case["apb_paddr[2]"], 95004, position(case["apb_paddr[2]"])[1])
write("apb_east.def", die, macros, case, "apb_paddr[2] moved along the south edge to between clk and rst_n")

# references that the rule must not take: a pin without a place, and other ports
(CASES / "unparsed.def").write_text("\n".join([
    "# a pin order reference whose apb_paddr[0] has no place", "VERSION 5.8 ;", "DESIGN hj_slice ;",
    "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( %d %d ) ( %d %d ) ;" % die, "PINS 2 ;",
    "    %s ;" % pins["clk"], "    %s ;" % re.sub(r" \+ PLACED .*", "", pins["apb_paddr[0]"]),
    "END PINS", "END DESIGN"]) + "\n")
(CASES / "other_ports.def").write_text("\n".join([
    "# a pin order reference with ports that the layout has not", "VERSION 5.8 ;", "DESIGN hj_slice ;",
    "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( %d %d ) ( %d %d ) ;" % die, "PINS %d ;" % len(PINS)] +
    ["    %s ;" % pins[name] for name in PINS if name != "presetn"] +
    ["    %s ;" % place(pins["clk"], position(pins["rst_n"])[0] + 4800, 42).replace("clk", "debug_clk"),
     "END PINS", "END DESIGN"]) + "\n")
