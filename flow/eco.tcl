set start_stage route
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set block [ord::get_db_block]
set reports $build/eco/reports
file mkdir $reports

# parasitics
# A folder of sign-off's parasitics (ss.spef and ff.spef) in ECO_SPEF_DIR times the round as
# sign-off does. Without one, the routed wires are extracted here.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco/$design.before.spef
    read_spef $build/eco/$design.before.spef
}
read_constraints
report_timing before $reports/before

# cells as they stand
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# repair
# Only new and resized cells move in legalization, since every other cell is locked until then.
# Hold keeps a smaller margin here than before routing, since the wires are extracted.
global_route -start_incremental
repair_design_with_scan
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The wires of every net on a new, resized or moved cell go, so that the router draws them anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}

# Nets that detailed routing left with a violation are drawn anew as well.
set channel [open $build/route/reports/drc.rpt]
foreach line [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $name $net }
    }
}
close $channel
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# detailed route of the touched nets, then fill
proc drc_nets {report} {
    global block
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
        }
    }
    list [regexp -all -line {^violation type:} $text] $nets
}
detailed_route -output_drc $reports/drc.rpt -verbose 1
lassign [drc_nets $reports/drc.rpt] violations left
puts "eco: $violations violations after detailed routing"

# Nets still in violation are drawn anew ahead of every other net, for up to ECO_ROUTE_ROUNDS
# more rounds.
for {set round 1} {$violations > 0 && $round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    global_route -start_incremental
    foreach net [dict values $left] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1 -first_nets [dict keys $left]
    lassign [drc_nets $reports/drc.rpt] violations left
    puts "eco: round $round, [llength [dict keys $left]] nets, $violations violations after detailed routing"
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/eco/$design.odb
write_def $build/eco/$design.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/$design.spef
read_spef $build/eco/$design.spef
read_constraints
report_timing after $reports/after
