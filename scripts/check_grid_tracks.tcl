if {![info exists ::env(TRACKS_DEF)] || ![file readable $::env(TRACKS_DEF)]} {
    error "check_grid_tracks: env(TRACKS_DEF) names no readable DEF"
}
set layers [expr {[info exists ::env(TRACKS_LAYERS)] ? $::env(TRACKS_LAYERS) : {M5 M6 M7}}]
set limited [expr {[info exists ::env(TRACKS_LIMITED)] ? $::env(TRACKS_LIMITED) : "M7"}]
set limit [expr {[info exists ::env(TRACKS_GRID_LIMIT)] ? $::env(TRACKS_GRID_LIMIT) : 30.0}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(TRACKS_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { error "check_grid_tracks: the layout has no core area" }

proc merged_length {intervals} {
    set total 0
    set end ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$end eq "" || $low > $end} {
            incr total [expr {$high - $low}]
            set end $high
        } elseif {$high > $end} {
            incr total [expr {$high - $end}]
            set end $high
        }
    }
    return $total
}

# Tracks run along the preferred direction. For a vertical layer a track is a line at x, its
# span the core's height; "across" is x and "along" is y.
proc layer_geometry {layer} {
    global block core
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { return {} }
    if {[$layer getDirection] eq "VERTICAL"} {
        if {![$grid getNumGridPatternsX]} { return {} }
        lassign [$grid getGridPatternX 0] origin count step
        return [list $origin $count $step [$core xMin] [$core xMax] [$core yMin] [$core yMax]]
    }
    if {![$grid getNumGridPatternsY]} { return {} }
    lassign [$grid getGridPatternY 0] origin count step
    return [list $origin $count $step [$core yMin] [$core yMax] [$core xMin] [$core xMax]]
}

# signal wire length on each layer, inside the core
set decoder [odb::dbWireDecoder]
set signal {}
foreach name $layers { dict set signal $name 0 }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
            continue
        }
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        set point [lrange [$decoder getPoint] 0 1]
        set name [[$decoder getLayer] getName]
        if {$previous ne "" && [dict exists $signal $name]} {
            lassign $previous x_from y_from
            lassign $point x_to y_to
            set left [expr {max(min($x_from, $x_to), [$core xMin])}]
            set right [expr {min(max($x_from, $x_to), [$core xMax])}]
            set bottom [expr {max(min($y_from, $y_to), [$core yMin])}]
            set top [expr {min(max($y_from, $y_to), [$core yMax])}]
            if {$right >= $left && $top >= $bottom} { dict incr signal $name [expr {$right - $left + $top - $bottom}] }
        }
        set previous $point
    }
}

# A track is taken by the grid where a wire of the least width on it would stand closer to a
# strap than the spacing that the strap's width asks for.
set failures 0
puts [format "%-6s %-4s %8s %7s %12s %7s %12s %8s" layer dir "pitch um" tracks "grid tracks" "grid %" "signal um" "signal %"]
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "check_grid_tracks: no layer $name" }
    set geometry [layer_geometry $layer]
    if {![llength $geometry]} {
        puts "FAIL $name has no tracks"
        incr failures
        continue
    }
    lassign $geometry origin count step across_low across_high along_low along_high
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set covered {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
                }
                set keep [expr {[$layer getSpacing [expr {min($high - $low, $end - $start)}]] + [$layer getWidth] / 2}]
                set start [expr {max($start, $along_low)}]
                set end [expr {min($end, $along_high)}]
                if {$end <= $start} continue
                set first [expr {max(0, int(ceil(double($low - $keep - $origin) / $step)))}]
                set last [expr {min($count - 1, int(floor(double($high + $keep - $origin) / $step)))}]
                for {set track $first} {$track <= $last} {incr track} {
                    set position [expr {$origin + $track * $step}]
                    if {$position <= $low - $keep || $position >= $high + $keep} continue
                    dict lappend covered $track [list $start $end]
                }
            }
        }
    }

    set tracks 0
    for {set track 0} {$track < $count} {incr track} {
        set position [expr {$origin + $track * $step}]
        if {$position >= $across_low && $position <= $across_high} { incr tracks }
    }
    set span [expr {$along_high - $along_low}]
    set grid_length 0
    set grid_tracks 0
    dict for {track intervals} $covered {
        set position [expr {$origin + $track * $step}]
        if {$position < $across_low || $position > $across_high} continue
        set length [merged_length $intervals]
        incr grid_length $length
        if {2 * $length > $span} { incr grid_tracks }
    }
    set capacity [expr {double($tracks) * $span}]
    set grid_share [expr {$capacity > 0 ? 100.0 * $grid_length / $capacity : 0.0}]
    set signal_share [expr {$capacity > 0 ? 100.0 * [dict get $signal $name] / $capacity : 0.0}]
    puts [format "%-6s %-4s %8.3f %7d %12d %7.1f %12.1f %8.1f" $name [expr {$vertical ? "V" : "H"}] \
              [expr {double($step) / $dbu}] $tracks $grid_tracks $grid_share \
              [expr {double([dict get $signal $name]) / $dbu}] $signal_share]
    if {$name in $limited} {
        if {$grid_length == 0} {
            puts "FAIL $name carries no grid"
            incr failures
        } elseif {$grid_share > $limit} {
            puts [format "FAIL the grid takes %.1f%% of the %s tracks, over %.0f%%" $grid_share $name $limit]
            incr failures
        }
    }
}
puts "shares are of the track length inside the core; a grid track is one taken over more than half of it"
if {$failures} {
    puts "check_grid_tracks: $failures rules failed"
    exit 1
}
puts "check_grid_tracks: the grid keeps within $limit% of the [join $limited {, }] tracks"
