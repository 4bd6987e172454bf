set start_stage floorplan
source flow/setup.tcl
source flow/scan.tcl

set reports $build/place/reports
file mkdir $reports

# global placement
# A target density above the design's own keeps the logic near the macros' pins instead of
# spreading it over the band.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The bucket channels' partial blockages have served global placement and go before legalization.
foreach box [[ord::get_db_block] getBlockages] {
    if {[$box getMaxDensity] > 0 && [$box getMaxDensity] < 100} { odb::dbBlockage_destroy $box }
}

scan_stitch

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design_with_scan
repair_timing -setup

# Repair swaps thresholds on flops too; they go back to LVT, where the plan keeps them.
set relaxed 0
foreach flop [get_cells -filter "ref_name =~ SDF*_ASAP7_75t_SL"] {
    replace_cell $flop [string map {_75t_SL _75t_L} [get_property $flop ref_name]]
    incr relaxed
}
puts "place: $relaxed flops back to LVT"

# spare groups, where the settings ask for them, chosen from the cells' legal places
if {$::env(SPARE_GROUPS) > 0} {
    detailed_placement
    source flow/spares.tcl
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where legalization put them, so that later legalization cannot move one into a row
# that straddles a macro's edge.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def

# reports at the slow corner, with the constraints' derates, and hold at both corners
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/hold_ff.txt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 > $reports/hold_ss.txt
with_output_to_variable ports {
    foreach {label from to} {
        tuple_in {s_tuple_tvalid s_tuple_tdata[*] s_tuple_tuser} {}
        tuple_out {} s_tuple_tready
        match_in m_match_tready {}
        match_out {} {m_match_tvalid m_match_tdata[*] m_match_tkeep[*] m_match_tlast}
        apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]} {}
        apb_out {} {apb_prdata[*] apb_pready apb_pslverr}
    } {
        puts "== $label"
        if {$from ne ""} {
            report_checks -path_delay max -corner ss -from [get_ports $from] -digits 1
        } else {
            report_checks -path_delay max -corner ss -to [get_ports $to] -digits 1
        }
    }
}
set channel [open $reports/ports.txt w]
puts $channel $ports
close $channel
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
