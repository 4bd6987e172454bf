set_units -time ps -capacitance fF

set clk_period 10000
set pclk_period 10000

# speed grade
# A grade's configuration gives its port budgets and clock-path slew limit in each mode's vars, and
# the flow's settings file of the grade exports the same; without them the budgets are those of
# releases 1.0 and 1.1. In shift the crossings stay bounded by the 10 ns shift period.
set tuple_budget 610
set match_budget 420
if {[info exists ::env(TUPLE_BUDGET_PS)]} { set tuple_budget $::env(TUPLE_BUDGET_PS) }
if {[info exists ::env(MATCH_BUDGET_PS)]} { set match_budget $::env(MATCH_BUDGET_PS) }
set crossing_bound $clk_period

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The grade limits the slew at every pin of the clock trees: buffers, gates and clock pins.
if {[info exists ::env(CLOCK_PATH_SLEW_PS)]} {
    set_max_transition $::env(CLOCK_PATH_SLEW_PS) -clock_path [all_clocks]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Scan enable selects the mode: low for functional operation, high for shift, where every clock gate
# passes its clock through its test enable.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have typical views only, so their delays get twice the margin of the cells.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# ports by interface
set tuple_in [get_ports {s_tuple_tvalid s_tuple_tdata[*] s_tuple_tuser}]
set tuple_out [get_ports s_tuple_tready]
set match_in [get_ports m_match_tready]
set match_out [get_ports {m_match_tvalid m_match_tdata[*] m_match_tkeep[*] m_match_tlast}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# tuple input
set_input_delay {*}$core_edge -max $tuple_budget $tuple_in
set_input_delay {*}$core_edge -min 0 $tuple_in
set_output_delay {*}$core_edge -max $tuple_budget $tuple_out
set_output_delay {*}$core_edge -min 0 $tuple_out

# match output
set_input_delay {*}$core_edge -max $match_budget $match_in
set_input_delay {*}$core_edge -min 0 $match_in
set_output_delay {*}$core_edge -max $match_budget $match_out
set_output_delay {*}$core_edge -min 0 $match_out

# apb
set_input_delay {*}$apb_edge -max 2000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 2000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# resets
# Each reset is asynchronous to its clock and only enters the first stage of its own synchronizer.
# Its wire is bounded to one period of that clock, and hold does not apply.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan ports
# Chains 14 and 15 hold the APB flops and the other chains hold core flops. The tester takes
# 2 ns of each shift period outside the block.
set core_scan_in {}
set core_scan_out {}
set apb_scan_in {}
set apb_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend apb_scan_in [get_ports "scan_in\[$chain\]"]
        lappend apb_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2000 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 2000 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

# clock crossings
# The core and APB clocks are asynchronous. Every crossing is a synchronized handshake or data held
# stable under one, so its wires are bounded to one core period and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
