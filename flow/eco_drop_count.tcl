# DROP_COUNT saturates: a metal-only change on the base's final layout, made from spare gates.
# The counter's flops have only QN, and each bit's next state is an AND-OR gate of the increment
# with the bit's sum and of a hold term with the bit's own value. At all ones every sum bit is 0,
# so the hold term alone is widened: hold' = hold | (increment & all ones), which keeps the count
# where it is instead of wrapping. The all-ones detect is built on QN.
set start_def $::env(FLOW_BUILD)/final/hj_slice.def
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

set change $::env(CHANGE_BUILD)/layout
set reports $change/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the base on its own parasitics
read_spef $::env(FLOW_BUILD)/final/hj_slice.spef
report_timing before $reports/before

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the net above a chain of buffers
proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "eco: buffer chain from [$net getName] too long"
}

# every input pin that a net reaches through buffers
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_buffer [$iterm getInst]]} {
            set loads [concat $loads [leaf_loads [[[$iterm getInst] findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# the counter
foreach inst [$block getInsts] {
    if {[regexp {^u_ctrl\.drop_count\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { dict set flops $bit $inst }
}
if {[dict size $flops] != 16} { error "eco: [dict size $flops] drop_count flops, not 16" }
set qn {}
set gates {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [dict get $flops $bit]
    lappend qn [[$flop findITerm QN] getNet]
    set driver [driver_of [source_net [[$flop findITerm D] getNet]]]
    if {$driver eq "" || ![regexp {^AO\d+x} [[[$driver getInst] getMaster] getName]]} {
        error "eco: bit $bit's next state does not come from an AND-OR gate"
    }
    lappend gates [$driver getInst]
}

# The hold net meets each gate in the AND group whose other input is the bit's own value, an
# inverter of its QN; the increment meets it in the other group. Both reach all sixteen gates.
proc and_groups {gate} {
    set groups {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        regexp {^([A-Z])} [[$iterm getMTerm] getName] -> group
        dict lappend groups $group [source_net [$iterm getNet]]
    }
    return $groups
}
set hold ""
set increment ""
for {set bit 0} {$bit < 16} {incr bit} {
    set own [lindex $qn $bit]
    dict for {group nets} [and_groups [lindex $gates $bit]] {
        set others [lsort -unique $nets]
        foreach net $others {
            set driver [driver_of $net]
            if {$driver ne "" && [regexp {^INV} [[[$driver getInst] getMaster] getName]] && \
                    [[[$driver getInst] findITerm A] getNet] eq $own} {
                set rest [lsearch -all -inline -not -exact $others $net]
                if {[llength $rest] == 1} { dict lappend holds [lindex $rest 0] $bit }
            }
        }
        if {$own in $others} {
            set rest [lsearch -all -inline -not -exact $others $own]
            if {[llength $rest] == 1} { dict lappend increments [lindex $rest 0] $bit }
        }
    }
}
dict for {net bits} $holds {
    if {[llength [lsort -unique $bits]] == 16} { set hold $net }
}
foreach gate $gates {
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict lappend reach [source_net [$iterm getNet]] $gate }
    }
}
dict for {net reached} $reach {
    if {$net ne $hold && [llength [lsort -unique $reached]] == 16 && $net ni $qn} { lappend increment $net }
}
if {$hold eq "" || [llength $increment] != 1} {
    error "eco: no single hold and increment net on the counter's gates (hold '$hold', increment '$increment')"
}
set increment [lindex $increment 0]
set hold_loads [leaf_loads $hold]
foreach load $hold_loads {
    if {[$load getInst] ni $gates} { error "eco: the hold net also reaches [[$load getInst] getName]" }
}
set hold_driver [driver_of $hold]
puts "eco: hold net [$hold getName] from [[$hold_driver getInst] getName] [[[$hold_driver getInst] getMaster] getName], [llength $hold_loads] loads"
puts "eco: increment net [$increment getName]"

# the two unused spare groups nearest the counter
set middle {0 0}
dict for {bit flop} $flops {
    lassign [centre $flop] x y
    set middle [list [expr {[lindex $middle 0] + $x / 16}] [expr {[lindex $middle 1] + $y / 16}]]
}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_tie$} [$inst getName] -> group]} {
        lappend groups [list $group [distance [centre $inst] $middle]]
    }
}
lassign [lsort -real -index 1 $groups] near far
set near [lindex $near 0]
set far [lindex $far 0]
puts "eco: spare groups $near and $far"

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no spare $name" }
    return $inst
}

# the netlist change
set touched {}
set used {}
proc take {name} {
    global used
    set inst [spare $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
    $inst setDoNotTouch 0
    lappend used $inst
    return $inst
}
# pins in order to nets, or all to one net
proc hookup {inst pins nets} {
    if {[llength $nets] == 1} { set nets [lrepeat [llength $pins] [lindex $nets 0]] }
    foreach pin $pins net $nets { [$inst findITerm $pin] connect $net }
}
proc new_net {name} {
    global touched
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched $net
    return $net
}

# Each group detects ones on eight bits, so that a single net runs between them: the near group
# bits 3 to 0 and 11 to 8, the far group bits 7 to 4 and 15 to 12. Its NAND4 output is low while
# all eight are ones.
set ones_3_0 [new_net drop_count_ones_3_0]
set ones_9_8 [new_net drop_count_ones_9_8]
set ones_11_10 [new_net drop_count_ones_11_10]
set ones_7_4 [new_net drop_count_ones_7_4]
set ones_13_12 [new_net drop_count_ones_13_12]
set ones_15_14 [new_net drop_count_ones_15_14]
set near_low [new_net drop_count_not_full_11_8_3_0]
set far_low [new_net drop_count_not_full_15_12_7_4]
set full [new_net drop_count_full]
set hold_raw [new_net drop_count_hold_raw]

foreach {group first net} [list $near 0 $ones_3_0 $far 4 $ones_7_4] {
    set gate [take ${group}_nor4]
    hookup $gate {A B C D} [lrange $qn $first [expr {$first + 3}]]
    hookup $gate Y $net
}
foreach {group role low net} [list $near nor2_0 8 $ones_9_8 $near nor2_1 10 $ones_11_10 \
                                   $far nor2_0 12 $ones_13_12 $far nor2_1 14 $ones_15_14] {
    set gate [take ${group}_$role]
    hookup $gate {A B} [lrange $qn $low [expr {$low + 1}]]
    hookup $gate Y $net
}
set gate [take ${near}_nand4]
hookup $gate {A B C D} [list $ones_3_0 $ones_9_8 $ones_11_10 $ones_11_10]
hookup $gate Y $near_low
set gate [take ${far}_nand4]
hookup $gate {A B C D} [list $ones_7_4 $ones_13_12 $ones_15_14 $ones_15_14]
hookup $gate Y $far_low

# all ones: an AOI22 with each input given twice serves as a NOR2
set gate [take ${near}_aoi22]
hookup $gate {A1 A2 B1 B2} [list $near_low $near_low $far_low $far_low]
hookup $gate Y $full

# the widened hold term goes in between the old hold gate and its loads
set widen [take ${near}_ao22]
set hold_gate [$hold_driver getInst]
set hold_pin [[$hold_driver getMTerm] getName]
$hold_driver disconnect
[$hold_gate findITerm $hold_pin] connect $hold_raw
hookup $widen {A1 A2} [list $increment $full]
hookup $widen {B1 B2} [list $hold_raw $hold_raw]
hookup $widen Y $hold

# what the change touches: the new nets, the existing nets that gain a branch or a driver, and
# the tie nets of the two groups, which lose the pins of the gates taken
set branched [concat $qn [list $increment $hold]]
set ties [list [$block findNet ${near}_low] [$block findNet ${far}_low]]
set touched [concat $touched $branched $ties]
set listing [open $change/touched.tsv w]
puts $listing "net\tkind"
foreach net $touched {
    set kind [expr {$net in $branched ? "branch" : ($net in $ties ? "tie" : "new")}]
    puts $listing "[$net getName]\t$kind"
}
close $listing
set listing [open $change/spares_used.txt w]
foreach inst $used { puts $listing [$inst getName] }
close $listing
puts "eco: [llength $used] spare gates from $near and $far, [llength $touched] nets touched"

# The old hold gate's output pin leaves the hold net: its shapes on M1 and V1 over the pin are cut,
# and the rest of the net's wiring stays.
set cut_boxes {}
set transform [$hold_gate getTransform]
foreach mpin [[[$hold_gate findITerm $hold_pin] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend cut_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
if {![llength $cut_boxes]} { error "eco: no M1 shape on [$hold_gate getName] $hold_pin" }
set listing [open $change/cut.tsv w]
puts $listing "net\tinstance\tlayer\txmin\tymin\txmax\tymax"
foreach box $cut_boxes { puts $listing [join [concat [list [$hold getName] [$hold_gate getName] M1] $box] \t] }
close $listing

proc touches {shape boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} { return 1 }
    }
    return 0
}
proc below_m2 {shape} {
    if {[$shape isVia]} {
        return [string equal [[[$shape getTechVia] getBottomLayer] getName] M1]
    }
    return [string equal [[$shape getTechLayer] getName] M1]
}

# the tie nets are routed again in full; the patched netlist keeps every other wire
foreach net $ties {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $change/patched.def

# Scratch routing: every wire already drawn is held as special wiring, and only the new nets, the
# two tie nets and one branch for each new pin on an existing net are routed, on M2 to M4. A
# branch runs from the spare's pin to the end of the nearest M3 or M4 wire of its net, where a
# scratch block pin stands, and the net's other pins are let go here, since its wires already
# join them. Cell pins on the counter's gates were first tried as the ends, but a second via beside the
# first broke the end-of-line rules there. The branch is joined to its net's wiring when spliced.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set held 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set wires_of {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {$net eq $hold && [below_m2 $shape] && [touches $shape $cut_boxes]} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            if {$net in $branched && [$layer getName] in {M3 M4}} {
                dict lappend wires_of [$net getName] [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::dbWire_destroy $wire
    if {$net ni $branched} { $net setSpecial }
    incr held
}
puts "eco: $held nets held as special wiring"

# the end of each branch: the last 0.09 um of the nearest M3 or M4 wire of its net. A branch that
# joined a wire along its length drew a second wire over it, and extraction then took the net's
# tree apart; a square of the wire's width at its end left two branches unrouted.
set listing [open $change/branches.tsv w]
puts $listing "branch\tnet\tfrom\tto"
set number 0
foreach net $branched {
    if {![dict exists $wires_of [$net getName]]} { error "eco: [$net getName] has no M3 or M4 wire to branch from" }
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} { $iterm disconnect; continue }
        lassign [pin_centre $iterm] px py
        set nearest ""
        foreach rect [dict get $wires_of [$net getName]] {
            lassign $rect layer x1 y1 x2 y2
            if {$x2 - $x1 > $y2 - $y1} {
                set half [expr {($y2 - $y1) / 2}]
                set ends [list [expr {$x1 + $half}] [expr {$y1 + $half}] [expr {$x2 - $half}] [expr {$y1 + $half}]]
            } else {
                set half [expr {($x2 - $x1) / 2}]
                set ends [list [expr {$x1 + $half}] [expr {$y1 + $half}] [expr {$x1 + $half}] [expr {$y2 - $half}]]
            }
            # from the end, 0.09 um along the wire, or the whole wire where it is shorter
            set reach [expr {round(0.09 * $dbu)}]
            foreach {ex ey} $ends side {1 -1} {
                set length [expr {hypot($px - $ex, $py - $ey)}]
                if {$nearest ne "" && $length >= [lindex $nearest 0]} continue
                if {$x2 - $x1 > $y2 - $y1} {
                    set box [list [expr {max($x1, min($x2, $ex + $side * $reach))}] $y1 [expr {$ex + $side * $half}] $y2]
                } else {
                    set box [list $x1 [expr {max($y1, min($y2, $ey + $side * $reach))}] $x2 [expr {$ey + $side * $half}]]
                }
                set nearest [list $length $layer {*}$box]
            }
        }
        lassign $nearest length layer bx1 by1 bx2 by2
        set x1 [expr {min($bx1, $bx2)}]
        set y1 [expr {min($by1, $by2)}]
        set x2 [expr {max($bx1, $bx2)}]
        set y2 [expr {max($by1, $by2)}]
        set target [odb::dbBTerm_create $net drop_count_end_$number]
        $target setIoType INOUT
        set pin [odb::dbBPin_create $target]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        puts $listing "drop_count_end_$number\t[$net getName]\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$layer getName] [format {%.3f %.3f} [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]"
        incr number
    }
}
close $listing
set routed [concat $branched [lmap net $touched { expr {$net in $branched ? [continue] : $net} }]]
puts "eco: $number branches and [expr {[llength $routed] - [llength $branched]}] nets to route"

# The router sees only the nets to route as signal nets; every other net is special by now.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $reports/scratch_drc.rpt -verbose 1
set channel [open $reports/scratch_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $violations violations in the scratch routing"
set unrouted 0
foreach net $routed {
    if {[$net getWire] eq "NULL"} { incr unrouted; puts "eco: [$net getName] has no wiring" }
}
if {$unrouted} { error "eco: $unrouted nets left unrouted" }
write_def $change/scratch.def
