# Spare groups for later metal-only changes, placed after the chains are stitched and before the
# last legalization and the trees. Each group is the same 14 LVT cells and a tie that holds all
# their inputs low; outputs stay open. The groups go into free stretches of rows outside macros,
# halos, channels and the register files' pin keepout, chosen so that every cell they serve has
# one within reach, and the rest where the most logic stands per group. Spare flops join no chain:
# their clock and scan enable are tied low.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_count $::env(SPARE_GROUPS)
set spare_cells {
    inv0 INVx2 inv1 INVx2 buf BUFx4 nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33
    nand4 NAND4xp25 nor4 NOR4xp25 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 ao22 AO22x1 flop SDFHx1
    tie TIELOx1
}

# where no spare may stand: macros with their halos, the channels of facing pairs, and the
# register files' pin keepout
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
set forbidden {}
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    lappend forbidden [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
set channels {}
foreach west $macro_boxes {
    lassign $west wx1 wy1 wx2 wy2 orient
    if {$orient ne "MY"} continue
    set nearest ""
    foreach east $macro_boxes {
        lassign $east ex1 ey1 ex2 ey2
        if {$ex1 < $wx2 || $ey1 != $wy1} continue
        if {$nearest eq "" || $ex1 < [lindex $nearest 0]} { set nearest $east }
    }
    if {$nearest ne ""} {
        lappend channels [list $wx2 $wy1 [lindex $nearest 0] $wy2]
    }
}
set forbidden [concat $forbidden $channels]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $channels] macro channels kept free"

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

proc overlaps {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
    }
    return 0
}

# The groups serve every cell outside the channels: the band between the macro rows, the
# register corner west of the south row, and the few cells that placement puts beside the rows.
# The cells stand where a first legalization put them, which the one after the spares moves little.
set core [$block getCoreArea]
set served [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

file mkdir $build/place/spares
set listing [open $build/place/spares/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[inside $x $y $forbidden] || ![inside $x $y $served]} continue
    puts $listing "[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]\t[expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]"
}
close $listing

# places where a group fits in a row: every fourth row, every 2 um
set db [ord::get_db]
set group_width 0
foreach {role cell} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_L" }
    dict set masters $role $master
    incr group_width [$master getWidth]
}
# SPARE_FIX_PLACES (1) fixes each group at its place before legalization and keeps the places off
# the taps, since legalization can push a group a row over the edge of a channel; with 0 the
# groups are legalized with the other cells.
set fix_places $::env(SPARE_FIX_PLACES)
set taps {}
if {$fix_places} {
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set places {}
set listing [open $build/place/spares/places.tsv w]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$row getOrient] ne "R0" || ($y1 / ($y2 - $y1)) % 4 >= 2} continue
    if {![inside [$box xMin] [expr {($y1 + $y2) / 2}] $served] && ![inside [$box xMax] [expr {($y1 + $y2) / 2}] $served]} continue
    set site [[$row getSite] getWidth]
    for {set x [$box xMin]} {$x + $group_width <= [$box xMax]} {incr x [expr {$site * round(2.0 * $dbu / $site)}]} {
        if {![inside [expr {$x + $group_width / 2}] [expr {($y1 + $y2) / 2}] $served]} continue
        if {[overlaps $x $y1 [expr {$x + $group_width}] $y2 $forbidden]} continue
        if {$fix_places && [overlaps $x $y1 [expr {$x + $group_width}] $y2 $taps]} continue
        puts $listing "[llength $places]\t[expr {($x + $group_width / 2) / double($dbu)}]\t[expr {($y1 + $y2) / 2 / double($dbu)}]"
        lappend places [list $x $y1 $y2 [$row getOrient]]
    }
}
close $listing
puts "spares: [llength $places] places that a group fits"

# the choice: first every served cell within 18 um of a group and 33 um of two, 2 um inside the
# plan's reach, for the groups' own legalization, and every place within 18.5 and 33.5 um, for the
# cells that the tree and repair add later wherever there is room; then up to the count where the
# most logic stands per group
set chosen [exec python3 flow/spares_select.py --cells $build/place/spares/cells.tsv \
                --places $build/place/spares/places.tsv --count $spare_count --near 18 --second 33 \
                --area-near 18.5 --area-second 33.5]
puts "spares: [lindex [split $chosen \n] end]"
set places [lmap index [lrange [split $chosen \n] 0 end-1] { lindex $places $index }]

# the groups, west to east along their rows, numbered by position from south-west
set number 0
foreach place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {
    lassign $place x y1 y2 orient
    set group [format spare_g%02d $number]
    set low [odb::dbNet_create $block ${group}_low]
    set cells {}
    foreach {role cell} $spare_cells {
        set inst [odb::dbInst_create $block [dict get $masters $role] ${group}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y1
        $inst setPlacementStatus [expr {$fix_places ? "FIRM" : "PLACED"}]
        incr x [[dict get $masters $role] getWidth]
        lappend cells $inst
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
    }
    [[lindex $cells end] findITerm L] connect $low
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    incr number
}
global_connect
puts "spares: $number groups of [expr {[llength $spare_cells] / 2}] cells placed"

