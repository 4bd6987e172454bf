# release 2.1: DROP_COUNT saturates, a metal-only change on the 1.2 GHz grade's base
# (make GRADE=1200 eco-drop-count)
include = ["signoff/hj_slice_1200.limits.toml", "signoff/hj_slice.power.toml"]
design = "designs/hj_slice_1200_eco.json"

[files]
synth = "build/hj_slice_1200_eco/synth/hj_slice.v"
def = "build/hj_slice_1200_eco/layout/hj_slice.def"
gds = "build/hj_slice_1200_eco/layout/hj_slice.gds"

# The layout is read through the seven-metal technology LEF that the flow used, since the clock
# nets' non-default rule has widths for M1 to M7 only and the kit's nine-metal LEF refuses it.
[platform]
lef = ["build/platform/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram_256x64"
model = ["models/hj_macro_trace.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/hj_macro_trace.sv", "models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/hj_macro_trace.sv", "models/fakeregfile_128x64.v"]

# the grade's figures in ps, which the constraints read (flow/grade_1200.mk exports the same to the
# flow): core period, tuple and match budgets, the crossings' bound of one core period, and the
# slew limit on every clock path
[[mode]]
name = "func"
sdc = ["constraints/hj_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "833", TUPLE_BUDGET_PS = "542", MATCH_BUDGET_PS = "373", CROSSING_BOUND_PS = "833", CLOCK_PATH_SLEW_PS = "60" }

[[mode]]
name = "shift"
sdc = ["constraints/hj_slice.shift.sdc"]
vars = { TUPLE_BUDGET_PS = "542", MATCH_BUDGET_PS = "373", CLOCK_PATH_SLEW_PS = "60" }

# ports that the specification's budgets leave out: clocks, resets and scan in
# func, and every port in shift, where the tester runs both clocks at 10 ns
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_tuple_*"
modes = ["shift"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_match_*"
modes = ["shift"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# inputs that the function never reads
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the register file ignores the protection type and the byte offset within a word"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request", "u_regs.status_acknowledge", "u_regs.command_acknowledge", "u_regs.pending", "u_regs.core_up", "u_regs.status_request"]
reason = "levels of the four-phase command and status handshakes and the core-up level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot", "u_regs.command_clear", "u_regs.mask"]
reason = "held still from request to acknowledge of the status and command handshakes, the command code and masks through presetn only when it lasts its minimum of 4 pclk and 4 clk cycles, and captured under the synchronized request"

# The change is made on the base's masks below M5: no cell is added, removed, moved or resized,
# and M5 to M7 with their vias keep every shape.
[frozen]
start = "build/hj_slice_1200/final/hj_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
reason = "a metal-only change on the grade's base: its cells, places, tree and upper metals stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that the change touches (flow/eco_drop_count.tcl lists them)
[[goal]]
figure = "nets_rerouted"
max = 30
