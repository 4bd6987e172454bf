#!/usr/bin/env python3
# Writes the cut-down layouts with spare groups that the floorplan check, the scan shift check and
# the scan enable report must refuse, into this folder, ../check_scan_spares and ../report_scan_enable:
# python3 tests/cases/check_floorplan_spares/make_cases.py
import copy
import pathlib

CASES = pathlib.Path(__file__).resolve().parent
SUFFIX = "_ASAP7_75t_L"
ROW = 270

SPARE_CELLS = [
    ("inv0", "INVx2"), ("inv1", "INVx2"), ("buf", "BUFx4"), ("nand2_0", "NAND2xp5"), ("nand2_1", "NAND2xp5"),
    ("nor2_0", "NOR2xp33"), ("nor2_1", "NOR2xp33"), ("nand4", "NAND4xp25"), ("nor4", "NOR4xp25"),
    ("aoi22", "AOI22xp5"), ("oai22", "OAI22xp5"), ("xor2", "XOR2xp5"), ("ao22", "AO22x1"), ("flop", "SDFHx1"),
    ("tie", "TIELOx1"),
]
WIDTHS = {"INVx2": 216, "BUFx4": 378, "NAND2xp5": 216, "NOR2xp33": 216, "NAND4xp25": 324, "NOR4xp25": 324,
          "AOI22xp5": 324, "OAI22xp5": 324, "XOR2xp5": 486, "AO22x1": 486, "SDFHx1": 1350, "TIELOx1": 162}
INPUTS = {"INVx2": "A", "BUFx4": "A", "NAND2xp5": "A B", "NOR2xp33": "A B", "NAND4xp25": "A B C D",
          "NOR4xp25": "A B C D", "AOI22xp5": "A1 A2 B1 B2", "OAI22xp5": "A1 A2 B1 B2", "XOR2xp5": "A B",
          "AO22x1": "A1 A2 B1 B2", "SDFHx1": "CLK D SE SI"}


class Layout:
    def __init__(self, die):
        self.die = die
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.keepouts = []

    def cell(self, name, master, x, y, status="PLACED", orient="N"):
        self.cells[name] = [master, status, x, y, orient]

    def connect(self, net, *pins):
        self.nets.setdefault(net, [])
        for pin in pins:
            self.disconnect(pin)
            self.nets[net].append(pin)

    def disconnect(self, pin):
        for pins in self.nets.values():
            if pin in pins:
                pins.remove(pin)

    def remove(self, name):
        del self.cells[name]
        for pins in self.nets.values():
            pins[:] = [pin for pin in pins if pin[0] != name]

    def spare_group(self, number, x, y):
        low = f"spare_g{number:02d}_low"
        for role, master in SPARE_CELLS:
            name = f"spare_g{number:02d}_{role}"
            self.cell(name, master + SUFFIX, x, y)
            x += WIDTHS[master]
            if master == "TIELOx1":
                self.connect(low, (name, "L"))
            else:
                self.connect(low, *[(name, pin) for pin in INPUTS[master].split()])

    def write(self, path, design="hj_case"):
        lines = [f"# written by {pathlib.Path(__file__).relative_to(CASES.parents[2])}",
                 "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % self.die,
                 f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, status, x, y, orient) in self.cells.items():
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines.append("END PINS")
        if self.keepouts:
            lines.append(f"BLOCKAGES {len(self.keepouts)} ;")
            for x1, y1, x2, y2 in self.keepouts:
                lines.append(f"    - LAYER M5 RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
            lines.append("END BLOCKAGES")
        nets = {net: pins for net, pins in self.nets.items() if pins}
        lines.append(f"NETS {len(nets)} ;")
        for net, pins in nets.items():
            terms = " ".join(f"( PIN {pin[1]} )" if pin[0] == "PIN" else f"( {pin[0]} {pin[1]} )" for pin in pins)
            lines.append(f"    - {net} {terms} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        path.parent.mkdir(exist_ok=True)
        path.write_text("\n".join(lines) + "\n")


# floorplan check: a register file pair 14 um apart with its M5 pin keepouts, two spare groups east
# of it, a scan chain of two flops among them, one buffer in the channel, a tap and a filler
base = Layout((80000, 60000))
base.cell("u_desc_bank0.u_ram", "fakeregfile_128x64", 10000, 20000, "FIXED", "FN")
base.cell("u_desc_bank1.u_ram", "fakeregfile_128x64", 32360, 20000, "FIXED", "N")
base.keepouts = [(18130, 20000, 18330, 53600), (32390, 20000, 32590, 53600)]
base.cell("core_first", "SDFHx1" + SUFFIX, 48000, 2160 + 84 * ROW)
base.cell("core_second", "SDFHx1" + SUFFIX, 51000, 2160 + 84 * ROW)
base.cell("core_gate", "NAND2xp5" + SUFFIX, 54000, 2160 + 84 * ROW)
base.cell("out_buffer", "BUFx2" + SUFFIX, 56000, 2160 + 84 * ROW)
base.cell("channel_buffer", "BUFx2" + SUFFIX, 25000, 2160 + 184 * ROW)
base.cell("tap", "TAPCELL" + SUFFIX, 2160, 2160)
base.cell("fill", "FILLERxp5" + SUFFIX, 75000, 2160 + 190 * ROW)
base.ports = {"clk": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT", "data_in": "INPUT",
              "scan_out[0]": "OUTPUT", "data_out": "OUTPUT"}
base.connect("clk", ("PIN", "clk"), ("core_first", "CLK"), ("core_second", "CLK"))
base.connect("scan_en", ("PIN", "scan_en"), ("core_first", "SE"), ("core_second", "SE"))
base.connect("scan_in[0]", ("PIN", "scan_in[0]"), ("core_first", "SI"))
base.connect("data_in", ("PIN", "data_in"), ("core_first", "D"), ("channel_buffer", "A"))
base.connect("core_link", ("core_first", "QN"), ("core_second", "SI"), ("core_gate", "A"), ("out_buffer", "A"))
base.connect("channel_y", ("channel_buffer", "Y"), ("core_gate", "B"))
base.connect("core_gate_y", ("core_gate", "Y"), ("core_second", "D"))
base.connect("scan_out[0]", ("core_second", "QN"), ("PIN", "scan_out[0]"))
base.connect("data_out", ("out_buffer", "Y"), ("PIN", "data_out"))
base.spare_group(0, 50000, 2160 + 28 * ROW)
base.spare_group(1, 50000, 2160 + 140 * ROW)
floorplan = CASES
base.write(floorplan / "base.def")

case = copy.deepcopy(base)
for name in [name for name in case.cells if name.startswith("spare_")]:
    case.remove(name)
case.write(floorplan / "no_spares.def")

# a functional flop with its scan enable tied low
case = copy.deepcopy(base)
case.cell("core_tie", "TIELOx1" + SUFFIX, 57000, 2160 + 84 * ROW)
case.connect("core_se_low", ("core_tie", "L"), ("core_second", "SE"))
case.write(floorplan / "scan_enable.def")

# a group without its XOR and one with a weaker inverter
case = copy.deepcopy(base)
case.remove("spare_g01_xor2")
case.cells["spare_g00_inv0"][0] = "INVx1" + SUFFIX
case.write(floorplan / "group_cells.def")

# a spare NAND that drives a functional buffer
case = copy.deepcopy(base)
case.connect("eco_fix", ("spare_g00_nand2_0", "Y"), ("out_buffer", "A"))
case.write(floorplan / "spare_output.def")
(floorplan / "used.txt").write_text("spare_g00_nand2_0\n")
(floorplan / "used_unknown.txt").write_text("spare_g00_nand2_0\nspare_g07_inv0\ncore_gate\n")

# inputs off the tie net: on the other group's tie and on the clock, and a tie that drives nothing
case = copy.deepcopy(base)
case.connect("spare_g00_low", ("spare_g01_nor4", "C"))
case.connect("clk", ("spare_g01_flop", "CLK"))
case.disconnect(("spare_g01_tie", "L"))
case.write(floorplan / "spare_input.def")

# a tie net on a functional pin
case = copy.deepcopy(base)
case.connect("spare_g01_low", ("core_gate", "B"))
case.write(floorplan / "tie_feed.def")

# spares in the channel, in the halo of the east register file and over the west one's pin keepout
case = copy.deepcopy(base)
case.cells["spare_g01_buf"][2:4] = [25000, 2160 + 100 * ROW]
case.cells["spare_g00_inv0"][2:4] = [41220, 2160 + 100 * ROW]
case.cells["spare_g00_inv1"][2:4] = [18140, 2160 + 100 * ROW]
case.write(floorplan / "placement.def")

# one cell 22 um from both groups and one 10 um from the first and 38 um from the second
case = copy.deepcopy(base)
case.cell("far_first", "BUFx2" + SUFFIX, 68700, 2160 + 85 * ROW)
case.cell("far_second", "BUFx2" + SUFFIX, 60000, 2160)
case.write(floorplan / "distance.def")

# scan shift check and scan enable report: two chains, the second flop of one with its scan enable
# tied low, and a spare group
scan = Layout((20000, 20000))
for name, master, x, y in [("in_buffer", "BUFx2", 1080, 2160), ("core_first", "SDFHx1", 2160, 2160),
                           ("core_second", "SDFHx1", 6480, 2160), ("out_inverter", "INVx1", 10800, 2160),
                           ("apb_first", "SDFHx1", 2160, 4320), ("apb_second", "SDFHx1", 6480, 4320),
                           ("apb_tie", "TIELOx1", 10800, 4320), ("tap", "TAPCELL", 12960, 4320)]:
    scan.cell(name, master + SUFFIX, x, y)
scan.ports = {"clk": "INPUT", "pclk": "INPUT", "data": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT",
              "scan_in[1]": "INPUT", "scan_out[0]": "OUTPUT", "scan_out[1]": "OUTPUT"}
scan.connect("clk", ("PIN", "clk"), ("core_first", "CLK"), ("core_second", "CLK"))
scan.connect("pclk", ("PIN", "pclk"), ("apb_first", "CLK"), ("apb_second", "CLK"))
scan.connect("data", ("PIN", "data"), ("core_first", "D"), ("core_second", "D"), ("apb_first", "D"),
             ("apb_second", "D"))
scan.connect("scan_en", ("PIN", "scan_en"), ("core_first", "SE"), ("core_second", "SE"), ("apb_first", "SE"))
scan.connect("scan_in[0]", ("PIN", "scan_in[0]"), ("in_buffer", "A"))
scan.connect("core_in", ("in_buffer", "Y"), ("core_first", "SI"))
scan.connect("core_link", ("core_first", "QN"), ("core_second", "SI"))
scan.connect("core_last", ("core_second", "QN"), ("out_inverter", "A"))
scan.connect("scan_out[0]", ("out_inverter", "Y"), ("PIN", "scan_out[0]"))
scan.connect("scan_in[1]", ("PIN", "scan_in[1]"), ("apb_first", "SI"))
scan.connect("apb_link", ("apb_first", "QN"), ("apb_second", "SI"))
scan.connect("apb_scan_en", ("apb_tie", "L"), ("apb_second", "SE"))
scan.connect("scan_out[1]", ("apb_second", "QN"), ("PIN", "scan_out[1]"))
scan.spare_group(0, 2160, 6480)
scan.write(CASES.parent / "check_scan_spares" / "placed.def")
scan.write(CASES.parent / "report_scan_enable" / "placed.def")
