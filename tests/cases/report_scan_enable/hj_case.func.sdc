set_units -time ps -capacitance fF

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
