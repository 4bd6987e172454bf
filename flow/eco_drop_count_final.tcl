set start_def $::env(CHANGE_BUILD)/layout/hj_slice.def
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set change $::env(CHANGE_BUILD)/layout
set reports $change/reports
set block [ord::get_db_block]

# nothing of the cut net may still lie on the pin that left it
set channel [open $change/cut.tsv]
gets $channel
set left 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name gate layer x1 y1 x2 y2
    $walker begin [[$block findNet $name] getWire]
    while {[$walker next $shape]} {
        set bottom [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
        if {$bottom eq $layer && [$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
            incr left
        }
    }
}
close $channel
if {$left} { error "eco: $left shapes of the cut net still lie on its old pin" }
puts "eco: the cut net keeps no shape on its old pin"

# the region of the change, for the design rule check: the counter, its hold gate and the spares
# taken, with a margin of 5 um
set dbu [$block getDbUnitsPerMicron]
set channel [open $change/spares_used.txt]
set names [split [string trim [read $channel]] \n]
close $channel
lappend names $gate
foreach inst [$block getInsts] {
    if {[regexp {^u_ctrl\.drop_count\\?\[} [$inst getName]]} { lappend names [$inst getName] }
}
set region {}
foreach name $names {
    set box [[$block findInst $name] getBBox]
    if {![llength $region]} { set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]; continue }
    lassign $region x1 y1 x2 y2
    set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $region x1 y1 x2 y2
set listing [open $reports/spares_used.tsv w]
puts $listing "cell\tmaster\txmin_um\tymin_um\txmax_um\tymax_um"
foreach name [lrange $names 0 end] {
    if {![string match spare_* $name]} continue
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $listing [join [list $name [[$inst getMaster] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [expr {$value / double($dbu)}]
    }]] \t]
}
close $listing
set margin [expr {5 * $dbu}]
set channel [open $change/region.txt w]
puts $channel [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
close $channel

write_db $change/hj_slice.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $change/hj_slice.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $change/hj_slice.spef
read_spef $change/hj_slice.spef
read_constraints

report_design_area
report_clocks after $reports
report_timing after $reports/after

# the paths through the change
set spares [get_cells -quiet spare_*]
set used {}
set channel [open $change/spares_used.txt]
foreach name [split [string trim [read $channel]] \n] { lappend used [get_cells $name] }
close $channel
foreach scene {ss ff} {
    report_checks -path_delay max -scene $scene -through [get_pins -of_objects $used -filter "direction == output"] \
        -group_path_count 3 -digits 1 > $reports/change_setup_$scene.txt
    report_checks -path_delay min -scene $scene -through [get_pins -of_objects $used -filter "direction == output"] \
        -group_path_count 3 -digits 1 > $reports/change_hold_$scene.txt
    foreach kind {max min} {
        set path [find_timing_paths -path_delay $kind -scene $scene -through [get_pins -of_objects $used -filter "direction == output"]]
        puts [format "eco: %s %s slack through the change %.1f ps" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
                  [get_property $path slack]]
    }
}
