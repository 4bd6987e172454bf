# the router's design rule check over the region of a metal-only change, against the same region
# of the base; the flow's placer and router have no check of a routed layout alone
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(DRC_DEF)

set channel [open $::env(DRC_REGION)]
set region [string trim [read $channel]]
close $channel
if {[llength $region] != 4} { error "eco_drc: no region in $::env(DRC_REGION)" }
file delete $::env(DRC_REPORT)
drt::check_drc -output_file $::env(DRC_REPORT) -box $region
if {![file exists $::env(DRC_REPORT)]} { error "eco_drc: the check wrote no report" }
# each violation as one line of its type, sources and box
proc violations {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set lines {}
    foreach {all kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
        lappend lines "$kind | $sources | $box"
    }
    if {[llength $lines] != [regexp -all -line {^violation type:} $text]} { error "eco_drc: unparsed violations in $report" }
    return $lines
}
set found [violations $::env(DRC_REPORT)]
# without a baseline the run records one, of the base
if {![info exists ::env(DRC_BASELINE)] || $::env(DRC_BASELINE) eq ""} {
    puts "eco_drc: [llength $found] violations in the box ($region) in database units, the baseline"
    exit 0
}
set known [violations $::env(DRC_BASELINE)]
set new 0
foreach line $found {
    if {$line ni $known} { puts "eco_drc: new $line"; incr new }
}
puts "eco_drc: [llength $found] violations in the box ($region) in database units, $new not in the baseline"
if {$new} { exit 1 }
