set_units -time ps -capacitance fF

create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# a limit that no clock buffer meets
set_max_transition -clock_path 1 [all_clocks]
set_output_delay -clock clk 0 [get_ports q]
