include = ["signoff/hj_slice.limits.toml", "signoff/hj_slice.power.toml"]
design = "design.json"

[files]
synth = "build/hj_slice/synth/hj_slice.v"
def = "build/hj_slice/final/hj_slice.def"
gds = "build/hj_slice/final/hj_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/hj_macro_trace.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/hj_macro_trace.sv", "models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/hj_macro_trace.sv", "models/fakeregfile_128x64.v"]

# the release's figures in ps, which the constraints read: core period, tuple and match budgets
# and the crossings' bound of one core period; no clock-path slew limit is set
[[mode]]
name = "func"
sdc = ["constraints/hj_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "938", TUPLE_BUDGET_PS = "610", MATCH_BUDGET_PS = "420", CROSSING_BOUND_PS = "938" }

[[mode]]
name = "shift"
sdc = ["constraints/hj_slice.shift.sdc"]
vars = { TUPLE_BUDGET_PS = "610", MATCH_BUDGET_PS = "420" }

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
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_match_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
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
