# openroad -exit scripts/power_sources.tcl, with env(POWER_DEF), env(POWER_OUT) and env(POWER_FEED_PITCH)
# One feed point per rail every feed pitch in both directions, VDD at half a pitch from the core
# origin and VSS at whole pitches, each moved onto the nearest M7 strap of its own rail.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(POWER_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {double($::env(POWER_FEED_PITCH))}]

set fragment "\[power\]\n"
foreach {rail offset} [list VDD [expr {$pitch / 2}] VSS $pitch] {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { error "power_sources: no net $rail" }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                                [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} { error "power_sources: $rail has no M7 strap" }

    set points {}
    set moved 0.0
    set left [expr {double([$core xMin]) / $dbu}]
    set bottom [expr {double([$core yMin]) / $dbu}]
    set right [expr {double([$core xMax]) / $dbu}]
    set top [expr {double([$core yMax]) / $dbu}]
    for {set y [expr {$bottom + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$left + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
            set best ""
            foreach strap $straps {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} continue
                set distance [expr {abs($strap_x - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $strap_x] }
            }
            if {$best eq ""} { error "power_sources: no $rail strap crosses y = $y" }
            set moved [expr {max($moved, [lindex $best 0])}]
            lappend points [format {["M7", %.3f, %.3f]} [lindex $best 1] $y]
        }
    }
    append fragment "sources.$rail = \[\n    [join $points ",\n    "],\n\]\n"
    puts [format "power_sources: %d points on %d M7 straps of %s, moved at most %.3f um" \
              [llength $points] [llength $straps] $rail $moved]
}

set channel [open $::env(POWER_OUT) w]
puts -nonewline $channel $fragment
close $channel
