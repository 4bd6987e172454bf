set start_stage place
source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

set reports $build/cts/reports
file mkdir $reports

# trees
# The SRAM clock pins stay sinks of the core tree, which the tree builder balances with the flops
# to within 10 ps. Taken off before the tree and hung on its leaves after, they came 40 to 60 ps
# late, and the tree under the nets that fed them lost its balance.
# CTS_NDR is the tree builder's non-default rule (double spacing) on the clock nets: none, on the
# root only, on the upper half of the tree's levels, or on all. The releases keep the default rule,
# since their sign-off reads the DEF against the kit's nine-metal LEF, and a rule made on the
# seven-metal stack has no width for M8 and M9, which stops that reader.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr $::env(CTS_NDR)

scan_restitch

# constraints behind the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# repair at both corners
repair_design_with_scan
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Repair may swap thresholds on flops and on the tree's buffers; both go back to LVT.
set relaxed 0
foreach cell [concat [get_cells -filter "ref_name =~ SDF*_ASAP7_75t_SL"] [get_cells clkbuf* -filter "ref_name =~ *_ASAP7_75t_SL"]] {
    replace_cell $cell [string map {_75t_SL _75t_L} [get_property $cell ref_name]]
    incr relaxed
}
puts "clock: $relaxed flops and clock buffers back to LVT"

detailed_placement
check_placement -verbose

file mkdir $build/cts
write_db $build/cts/$design.odb
write_def $build/cts/$design.def

# reports
estimate_parasitics -placement
report_design_area
report_cts -out_file $reports/cts.txt
report_clocks clock $reports
report_timing clock $reports
