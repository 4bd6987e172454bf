set start_stage eco
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set reports $build/final/reports
file mkdir $reports

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final/$design.v

# extraction, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
read_constraints

report_design_area
report_clocks final $reports
report_timing final $reports
