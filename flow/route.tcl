set start_stage cts
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set reports $build/route/reports
file mkdir $reports

# layers
# Signal wires and supplies end at M7, as the stack does. Each layer loses a share of its global
# routing capacity to the grid and to what detailed routing needs around pins.
source $stack/fastroute.tcl
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}

# global route
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_timing groute $reports/groute

# repair at global route
# Slews keep a tenth of their limit in hand for the extracted wires. Sign-off once found six SE
# pins 5% over the limit, on a tree that no repair had judged since placement.
global_route -start_incremental
repair_design_with_scan -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing repaired $reports/repaired
check_placement -verbose

# Detailed routing starts only from a route without overflow, which global_route has ensured,
# and from a setup slack near the target.
set worst [tcl::mathfunc::min [worst_slack max ss] [worst_slack max ff]]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    error [format "route: worst setup slack %.1f ps at global route, under %s ps" $worst $::env(ROUTE_SETUP_FLOOR)]
}

# antennas
# The kit's LEF has no antenna rules and the library no diode, so the check is expected to find
# nothing. A finding stops the stage, since there is no cell to repair it with.
set antennas [check_antennas -report_file $reports/antenna_groute.txt]
if {$antennas} { error "route: $antennas antenna violations at global route" }

file mkdir $build/route
write_db $build/route/$design.groute.odb

# detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations violations after detailed routing"
set antennas [check_antennas -report_file $reports/antenna.txt]
if {$antennas} { error "route: $antennas antenna violations after detailed routing" }

# fill, in both thresholds, since a gap takes the filler of its neighbours' implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/route/$design.odb
write_def $build/route/$design.def
