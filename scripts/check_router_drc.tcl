if {![info exists ::env(ROUTER_DRC_REPORT)] || $::env(ROUTER_DRC_REPORT) eq ""} {
    error "check_router_drc: env(ROUTER_DRC_REPORT) is not set"
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set report $::env(ROUTER_DRC_REPORT)
set recount [setting ROUTER_DRC_RECOUNT 0]
set tile [setting ROUTER_DRC_TILE 0]
set expected [setting ROUTER_DRC_EXPECTED 0]

# report lines: a type, its sources and its box
proc parse_report {report} {
    if {![file exists $report]} { error "check_router_drc: no report $report" }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set markers {}
    set expect type
    set bad ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        switch $expect {
            type {
                if {![regexp {^violation type: (.+)$} $line - kind]} { set bad $line; break }
                set expect sources
            }
            sources {
                if {![regexp {^\s+srcs:(.*)$} $line - sources]} { set bad $line; break }
                set expect box
            }
            box {
                if {![regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                          $line - x1 y1 x2 y2 layer]} { set bad $line; break }
                lappend markers [list [string trim $kind] $layer [string trim $sources] [list $x1 $y1 $x2 $y2]]
                set expect type
            }
        }
    }
    if {$bad ne ""} { error "check_router_drc: line not understood in $report: $bad" }
    if {$expect ne "type"} { error "check_router_drc: report $report ends inside a marker" }
    return $markers
}

if {!$recount} {
    if {![info exists ::env(ROUTER_DRC_DEF)] && ![info exists ::env(ROUTER_DRC_DB)]} {
        error "check_router_drc: neither env(ROUTER_DRC_DEF) nor env(ROUTER_DRC_DB) is set"
    }
    set platform $::env(FLOW_HOME)/platforms/asap7
    set_thread_count 4

    # design
    # A database holds its own technology. A DEF is read through the seven-metal stack, whose
    # layers the clock's non-default rule names.
    if {[info exists ::env(ROUTER_DRC_DB)] && $::env(ROUTER_DRC_DB) ne ""} {
        read_db $::env(ROUTER_DRC_DB)
    } else {
        if {![file readable $::env(ROUTER_DRC_DEF)]} { error "check_router_drc: cannot read $::env(ROUTER_DRC_DEF)" }
        read_lef [setting ROUTER_DRC_TECH build/platform/asap7_tech_m7.lef]
        foreach vt {L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
            read_lef $platform/lef/$cell.lef
        }
        read_def $::env(ROUTER_DRC_DEF)
    }
    set block [ord::get_db_block]

    # The checker works in windows of seven global routing cells and can report false markers
    # along lines seven cells apart. Another cell size (ROUTER_DRC_GCELL, in database units)
    # moves those lines, and a real fault stays where it is.
    set gcell [setting ROUTER_DRC_GCELL 0]
    if {$gcell > 0} {
        set grid [$block getGCellGrid]
        if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
        set die [$block getDieArea]
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $gcell}] $gcell
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $gcell}] $gcell
    }

    # area, the die unless a box in database units is given
    set die [$block getDieArea]
    set area [setting ROUTER_DRC_BOX [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    if {[llength $area] != 4} { error "check_router_drc: box '$area' is not x1 y1 x2 y2" }
    lassign $area left bottom right top

    # tiles
    # A tile of ROUTER_DRC_TILE um is checked on its own; a marker on the seam between two is
    # reported by both, and counted once.
    set step [expr {$tile > 0 ? int($tile * [$block getDefUnits]) : max($right - $left, $top - $bottom)}]
    file delete $report
    set parts {}
    for {set y $bottom} {$y < $top} {incr y $step} {
        for {set x $left} {$x < $right} {incr x $step} {
            set part $report.[llength $parts]
            file delete $part
            drt::check_drc -output_file $part -box [list $x $y [expr {min($x + $step, $right)}] [expr {min($y + $step, $top)}]]
            if {![file exists $part]} { error "check_router_drc: the check wrote no report for tile $x $y" }
            lappend parts $part
        }
    }
    set seen {}
    set channel [open $report w]
    foreach part $parts {
        foreach marker [parse_report $part] {
            if {[dict exists $seen $marker]} continue
            dict set seen $marker 1
            lassign $marker kind layer sources box
            lassign $box x1 y1 x2 y2
            puts $channel "violation type: $kind\n\tsrcs: $sources\n\tbbox = ($x1, $y1) - ($x2, $y2) on Layer $layer"
        }
        file delete $part
    }
    close $channel
    puts "check_router_drc: [llength $parts] tile(s) over ($left $bottom $right $top) in database units"
}

# count by rule and layer
set markers [parse_report $report]
set counts {}
foreach marker $markers {
    lassign $marker kind layer
    dict incr counts [list $kind $layer]
}
puts [format "router_drc: %-28s %-6s %6s" rule layer count]
foreach key [lsort -dictionary -index 0 [lsort -dictionary -index 1 [dict keys $counts]]] {
    lassign $key kind layer
    puts [format "router_drc: %-28s %-6s %6d" $kind $layer [dict get $counts $key]]
}
puts "router_drc: total [llength $markers] markers in $report"
if {$expected ne "any" && [llength $markers] != $expected} {
    puts "router_drc: FAIL [llength $markers] markers where $expected are expected"
    exit 1
}
