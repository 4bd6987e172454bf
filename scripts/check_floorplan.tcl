# openroad -exit scripts/check_floorplan.tcl, with env(CHECK_START), env(CHECK_PLACED) and
# env(CHECK_ROUTER): the floorplan DEF, the placed DEF and the router's layer settings.
# CHECK_SPARES=1 requires spare groups, and CHECK_SPARES_USED may name a file of the spare cells
# that a metal-only change uses, one a line. START_UTILIZATION is the start in percent,
# APB_PINS_WEST_OF is bucket_store or clock_pins, and a non-empty PIN_ORDER_DEF names a layout whose
# pins give each signal port its edge and its place in the order along that edge.
# Prints one line for each failed rule and exits 1 if any failed.

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "ok   $text"
}
proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures rules failed"
        exit 1
    }
    puts "check_floorplan: all rules hold"
    exit 0
}

foreach name {CHECK_START CHECK_PLACED CHECK_ROUTER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "input $name is missing or unreadable"
        finish
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
proc read_views {def} {
    global platform
    read_lef build/platform/asap7_tech_m7.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        read_lef $platform/lef/$cell.lef
    }
    read_def $def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

read_views $::env(CHECK_PLACED)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization at the start: the cells that the floorplan's DEF lists, on the placed core
set channel [open $::env(CHECK_START)]
set in_components 0
set used 0.0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { fail "no LEF for $name of the floorplan"; continue }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $channel
set utilization [expr {100.0 * $used / [box_area $core]}]
set start_target [expr {[info exists ::env(START_UTILIZATION)] ? [string trim $::env(START_UTILIZATION)] : ""}]
if {![regexp {^[0-9]+(\.[0-9]+)?$} $start_target] || $start_target <= 0 || $start_target > 100} {
    fail [format "START_UTILIZATION '%s' is unset or not a figure in percent, so the start of %.1f%% is not judged" \
              $start_target $utilization]
} elseif {abs($utilization - $start_target) > 2.0} {
    fail [format "utilization at the start is %.1f%%, not %s%% within 2 points" $utilization $start_target]
} else {
    pass [format "utilization at the start %.1f%%, %s%% within 2 points" $utilization $start_target]
}

set aspect [expr {double([$core xMax] - [$core xMin]) / ([$core yMax] - [$core yMin])}]
if {abs($aspect - 1.4) > 0.02} {
    fail [format "core aspect %.3f, not 1.4" $aspect]
} else {
    pass [format "core aspect %.3f, long edges north and south" $aspect]
}

# outline frozen for chip integration
if {![info exists ::env(CORE_WIDTH)] || ![info exists ::env(CORE_HEIGHT)] || ![info exists ::env(CORE_MARGIN_ROWS)]} {
    fail "the frozen outline (CORE_WIDTH, CORE_HEIGHT, CORE_MARGIN_ROWS) is not set"
} else {
    set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
    set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
    set margin [expr {$::env(CORE_MARGIN_ROWS) * 0.27}]
    set frozen [list $margin $margin [expr {$margin + $::env(CORE_WIDTH)}] [expr {$margin + $::env(CORE_HEIGHT)}]]
    set placed [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    set same 1
    foreach want $frozen have $placed {
        if {abs($want - $have) > 0.001} { set same 0 }
    }
    set die_area [box_area $die]
    if {!$same} {
        fail [format "core %.3f x %.3f um at (%.3f, %.3f), not the frozen %.3f x %.3f um" $core_width $core_height \
                  [lindex $placed 0] [lindex $placed 1] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
    } elseif {abs([microns [$die xMax]] - [lindex $frozen 2] - $margin) > 0.001 || abs([microns [$die yMax]] - [lindex $frozen 3] - $margin) > 0.001} {
        fail [format "die %.3f x %.3f um does not end one margin beyond the frozen core" [microns [$die xMax]] [microns [$die yMax]]]
    } else {
        pass [format "outline as frozen: core %.2f x %.2f um, die %.0f um2" $core_width $core_height $die_area]
    }
}

# macros: facing pairs in their rows
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^\\?(u_\w+)[./]u_ram$} [$inst getName] -> wrapper]} {
        fail "macro [$inst getName] is not a wrapper's u_ram"
        continue
    }
    dict set macros $wrapper $inst
}
set pairs {
    north {u_chain_bank0 u_chain_bank1 u_chain_bank2 u_chain_bank3 u_chain_bank4 u_chain_bank5
           u_chain_bank6 u_chain_bank7}
    south {u_bucket_bank0 u_bucket_bank1 u_bucket_bank2 u_bucket_bank3 u_bucket_bank4 u_bucket_bank5
           u_bucket_bank6 u_bucket_bank7}
    band  {u_ovf_entry u_ovf_next u_chain_next_lo u_chain_next_hi u_desc_bank0 u_desc_bank1
           u_desc_bank2 u_desc_bank3}
}
set channels {}
dict for {row names} $pairs {
    foreach {west east} $names {
        if {![dict exists $macros $west] || ![dict exists $macros $east]} {
            fail "pair $west $east is not in the design"
            continue
        }
        set west_box [[dict get $macros $west] getBBox]
        set east_box [[dict get $macros $east] getBBox]
        set west_orient [[dict get $macros $west] getOrient]
        set east_orient [[dict get $macros $east] getOrient]
        set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$west_orient ni {MY R180} || $east_orient ni {R0 MX}} {
            fail "pair $west $east does not face its channel ($west_orient, $east_orient)"
        } elseif {abs($gap - 14.0) > 0.1 || [$west_box yMin] != [$east_box yMin]} {
            fail [format "pair %s %s shares no 14 um channel (%.3f um)" $west $east $gap]
        } else {
            lappend channels [list $row $west [$west_box xMax] [$east_box xMin] [$west_box yMin] [$west_box yMax]]
        }
        foreach name [list $west $east] {
            set box [[dict get $macros $name] getBBox]
            if {$row eq "north" && [$box yMax] != [$core yMax] && [microns [expr {[$core yMax] - [$box yMax]}]] > 0.05} {
                fail "$name is not at the top of the core"
            }
            if {$row eq "south" && [microns [expr {[$box yMin] - [$core yMin]}]] > 0.05} {
                fail "$name is not at the bottom of the core"
            }
        }
    }
}
if {[llength $channels] == 12} { pass "12 macro pairs face their channels" }

# next pointers: channel under the chain store's centre, just below the north row
set north_boxes {}
foreach name [dict get $pairs north] {
    if {[dict exists $macros $name]} { lappend north_boxes [[dict get $macros $name] getBBox] }
}
set pointer [lmap channel $channels { if {[lindex $channel 1] ne "u_chain_next_lo"} continue; set channel }]
if {![llength $north_boxes] || ![llength $pointer]} {
    fail "no chain store or next-pointer pair to place against each other"
} else {
    lassign [lindex $pointer 0] - - x1 x2 - pointer_top
    set north_left [lindex [lsort -integer [lmap box $north_boxes { $box xMin }]] 0]
    set north_right [lindex [lsort -integer [lmap box $north_boxes { $box xMax }]] end]
    set north_bottom [lindex [lsort -integer [lmap box $north_boxes { $box yMin }]] 0]
    set offset [microns [expr {($x1 + $x2 - $north_left - $north_right) / 2.0}]]
    set gap [microns [expr {$north_bottom - $pointer_top}]]
    if {abs($offset) > 0.5 || $gap < 2.0 || $gap > 3.0} {
        fail [format "the next-pointer channel is %.2f um off the chain store's centre and %.2f um below it" $offset $gap]
    } else {
        pass [format "the next-pointer channel lies %.2f um below the chain store's centre" $gap]
    }
}

# keep-outs: no cell within 1 um of a macro, and no logic but buffers in the pin channels
set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set pin_channels [lmap channel $channels { if {[lindex $channel 0] eq "south"} continue; set channel }]
set intruders 0
set channel_logic 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro [dict values $macros] {
        set keep [$macro getBBox]
        if {[$box xMax] > [expr {[$keep xMin] - $halo}] && [$box xMin] < [expr {[$keep xMax] + $halo}] &&
            [$box yMax] > [expr {[$keep yMin] - $halo}] && [$box yMin] < [expr {[$keep yMax] + $halo}]} {
            incr intruders
            if {$intruders <= 3} { fail "[$inst getName] lies within 1 um of [$macro getName]" }
        }
    }
    if {[regexp {^(BUF|HB|INV|TAPCELL|TIE|FILLER)} [$master getName]]} continue
    foreach channel $pin_channels {
        lassign $channel - - x1 x2 y1 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            set channel_logic [expr {$channel_logic + [box_area $box]}]
        }
    }
}
if {!$intruders} { pass "no cell within the macros' 1 um halo" }
set blocked 0
foreach channel $pin_channels {
    lassign $channel - - x1 x2 y1 y2
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            incr blocked
            break
        }
    }
}
if {$blocked != [llength $pin_channels]} {
    fail "[expr {[llength $pin_channels] - $blocked}] of [llength $pin_channels] pin channels have no placement blockage"
} else {
    pass "$blocked pin channels under placement blockages"
}
# Legalization may spill a little logic into the pin channels, but not a tenth of their area.
set channel_area 0.0
foreach channel $pin_channels {
    lassign $channel - - x1 x2 y1 y2
    set channel_area [expr {$channel_area + [microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
}
set share [expr {$channel_area > 0 ? 100.0 * $channel_logic / $channel_area : 100.0}]
if {$channel_area == 0} {
    fail "no pin channel was found"
} elseif {$share > 10.0} {
    fail [format "logic fills %.1f%% of the pin channels, over 10%%" $share]
} else {
    pass [format "logic fills %.1f%% of the pin channels" $share]
}

# pin sides
set south_channels [lmap channel $channels { if {[lindex $channel 0] ne "south"} continue; set channel }]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_channel [lindex [lsort -real -index 0 [lmap channel $south_channels {
    list [expr {abs(([lindex $channel 2] + [lindex $channel 3]) / 2 - $middle)}] [lindex $channel 2] [lindex $channel 3]
}]] 0]
set bucket_west [lindex [lsort -integer [lmap channel $south_channels { [[dict get $macros [lindex $channel 1]] getBBox] xMin }]] 0]

# the APB, pclk, presetn and scan pins stand on the south edge west of apb_limit
set apb_rule [expr {[info exists ::env(APB_PINS_WEST_OF)] ? [string trim $::env(APB_PINS_WEST_OF)] : ""}]
set apb_limit ""
if {$apb_rule eq "bucket_store"} {
    set apb_limit $bucket_west
} elseif {$apb_rule eq "clock_pins"} {
    set clock_x {}
    foreach name {clk rst_n} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $clock_x] == 2} {
        set apb_limit [tcl::mathfunc::min {*}$clock_x]
    } else {
        fail "APB_PINS_WEST_OF is clock_pins, and clk or rst_n has no pin"
    }
} else {
    fail "APB_PINS_WEST_OF '$apb_rule' is neither bucket_store nor clock_pins"
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    set where "is on the wrong edge"
    if {[string match s_tuple_* $name]} {
        set good $west
    } elseif {[string match m_match_* $name]} {
        set good $east
    } elseif {$name in {clk rst_n}} {
        set good [expr {$south && $x > [lindex $clock_channel 1] && $x < [lindex $clock_channel 2]}]
    } elseif {[regexp {^(pclk|presetn|apb_|scan_)} $name]} {
        set good [expr {$apb_limit ne "" && $south && $x < $apb_limit}]
        if {$apb_rule eq "clock_pins" && $apb_limit ne ""} {
            set where [format "is not on the south edge west of clk and rst_n (%.2f um)" [microns $apb_limit]]
        }
    } else {
        set good 0
    }
    if {!$good} {
        incr misplaced
        if {$misplaced <= 5} { fail [format "port %s at (%.2f, %.2f) %s" $name [microns $x] [microns $y] $where] }
    }
}
if {!$misplaced && $apb_limit ne ""} {
    if {$apb_rule eq "clock_pins"} {
        pass "every signal port on its edge, the APB, pclk, presetn and scan pins west of clk and rst_n"
    } else {
        pass "every signal port on its edge"
    }
}

# pin edges and the order along each edge, against the pins of a reference layout
proc pin_edge {x1 y1 x2 y2 left bottom right top} {
    set edge west
    set gap [expr {$x1 - $left}]
    foreach {side distance} [list east [expr {$right - $x2}] south [expr {$y1 - $bottom}] north [expr {$top - $y2}]] {
        if {$distance < $gap} {
            set edge $side
            set gap $distance
        }
    }
    set along [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
    list $edge $along
}

set order_path [expr {[info exists ::env(PIN_ORDER_DEF)] ? [string trim $::env(PIN_ORDER_DEF)] : ""}]
if {$order_path ne ""} {
    set reference {}
    set reference_units ""
    set reference_die {}
    set unparsed {}
    set section none
    set readable [expr {![catch {open $order_path} channel]}]
    if {$readable} {
        set statement ""
        while {[gets $channel line] >= 0} {
            if {$section eq "none"} {
                if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} { set reference_units $value }
                if {[regexp {^\s*DIEAREA\s(.*)} $line -> points]} {
                    set values [regexp -all -inline -- {-?\d+} $points]
                    if {[llength $values] >= 4} {
                        set xs [lmap {x y} $values { set x }]
                        set ys [lmap {x y} $values { set y }]
                        set reference_die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
                    }
                }
                if {[regexp {^\s*PINS\s+\d+\s*;} $line]} { set section pins }
                continue
            }
            if {[regexp {^\s*END\s+PINS\M} $line]} {
                set section done
                break
            }
            append statement " " $line
            while {[set end [string first ";" $statement]] >= 0} {
                set text [string range $statement 0 [expr {$end - 1}]]
                set statement [string range $statement [expr {$end + 1}] end]
                if {![regexp {^\s*-\s+(\S+)} $text -> name]} {
                    lappend unparsed [string range [string trim $text] 0 40]
                    continue
                }
                if {[regexp {\+\s*USE\s+(POWER|GROUND)\M} $text]} continue
                # the first PORT of a pin gives its place
                set ports [regexp -all -indices -inline {\+\s*PORT\M} $text]
                if {[llength $ports] > 1} { set text [string range $text 0 [expr {[lindex $ports 1 0] - 1}]] }
                set number {\s*(-?\d+)\s*}
                if {![regexp "\\+\\s*LAYER\\s+\\S+\[^(+\]*\\($number$number\\)\\s*\\($number$number\\)" $text -> a b c d] ||
                    ![regexp "\\+\\s*(?:PLACED|FIXED|COVER)\\s*\\($number$number\\)\\s*(FN|FS|FE|FW|N|S|E|W)\\M" $text -> px py orient] ||
                    [dict exists $reference $name]} {
                    lappend unparsed $name
                    continue
                }
                # the shape's corners turned by the pin's orientation
                switch $orient {
                    N  { lassign [list $a $b $c $d] x1 y1 x2 y2 }
                    S  { lassign [list [expr {-$a}] [expr {-$b}] [expr {-$c}] [expr {-$d}]] x1 y1 x2 y2 }
                    W  { lassign [list [expr {-$b}] $a [expr {-$d}] $c] x1 y1 x2 y2 }
                    E  { lassign [list $b [expr {-$a}] $d [expr {-$c}]] x1 y1 x2 y2 }
                    FN { lassign [list [expr {-$a}] $b [expr {-$c}] $d] x1 y1 x2 y2 }
                    FS { lassign [list $a [expr {-$b}] $c [expr {-$d}]] x1 y1 x2 y2 }
                    FW { lassign [list $b $a $d $c] x1 y1 x2 y2 }
                    FE { lassign [list [expr {-$b}] [expr {-$a}] [expr {-$d}] [expr {-$c}]] x1 y1 x2 y2 }
                }
                dict set reference $name [list [expr {$px + min($x1, $x2)}] [expr {$py + min($y1, $y2)}] \
                                              [expr {$px + max($x1, $x2)}] [expr {$py + max($y1, $y2)}]]
            }
        }
        close $channel
    }
    if {!$readable} {
        fail "the pin order reference $order_path is unreadable"
    } elseif {![llength $reference_die] || $reference_units eq ""} {
        fail "the pin order reference $order_path has no DIEAREA or no UNITS ahead of its pins"
    } elseif {$section ne "done"} {
        fail "the pin order reference $order_path has no whole PINS section"
    } elseif {[llength $unparsed]} {
        fail "[llength $unparsed] pins of the pin order reference $order_path cannot be parsed: [join [lrange $unparsed 0 4] {, }]"
    } elseif {![dict size $reference]} {
        fail "the pin order reference $order_path has no signal pin"
    } else {
        dict for {name box} $reference {
            dict set reference $name [pin_edge {*}$box {*}$reference_die]
        }
        set layout {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            dict set layout [$bterm getName] [pin_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                                 [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        }
        set order_failures 0
        set extra [lmap name [dict keys $layout] { if {[dict exists $reference $name]} continue; set name }]
        set absent [lmap name [dict keys $reference] { if {[dict exists $layout $name]} continue; set name }]
        if {[llength $extra] || [llength $absent]} {
            incr order_failures
            fail [format "the signal ports differ from %s: %d only in the layout (%s), %d only there (%s)" $order_path \
                      [llength $extra] [join [lrange $extra 0 2] {, }] [llength $absent] [join [lrange $absent 0 2] {, }]]
        }

        set moved 0
        set edges {west {} east {} south {} north {}}
        dict for {name place} $layout {
            if {![dict exists $reference $name]} continue
            lassign [dict get $reference $name] reference_edge reference_along
            lassign $place edge along
            if {$edge ne $reference_edge} {
                incr moved
                if {$moved <= 5} { fail "port $name is on the $edge edge, on the $reference_edge edge in $order_path" }
                continue
            }
            dict lappend edges $edge [list $name $reference_along $along]
        }
        if {$moved} {
            incr order_failures
            if {$moved > 5} { fail "$moved ports in all are on another edge than in $order_path" }
        }

        set swapped 0
        set counts {}
        dict for {edge ports} $edges {
            lappend counts "[llength $ports] $edge"
            set ports [lsort -real -index 1 [lsort -real -index 2 $ports]]
            foreach first [lrange $ports 0 end-1] second [lrange $ports 1 end] {
                lassign $first first_name first_reference first_along
                lassign $second second_name second_reference second_along
                if {$first_reference == $second_reference || $first_along < $second_along} continue
                incr swapped
                if {$swapped <= 5} {
                    fail [format "ports %s and %s are in the other order along the %s edge than in %s (%.3f and %.3f um there, %.3f and %.3f um here)" \
                              $first_name $second_name $edge $order_path \
                              [expr {$first_reference / double($reference_units)}] [expr {$second_reference / double($reference_units)}] \
                              [microns $first_along] [microns $second_along]]
                }
            }
        }
        if {$swapped} {
            incr order_failures
            fail "$swapped neighbouring pairs of ports out of the order of $order_path"
        }
        if {!$order_failures} {
            pass "pin edges and order as in $order_path: [dict size $layout] signal ports, [join $counts {, }]"
        }
    }
}

# routing layers
set tech [ord::get_db_tech]
set top ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top [$layer getName] }
    if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} { fail "the technology has layer [$layer getName]" }
}
if {$top ne "M7"} { fail "the top routing layer is $top, not M7" } else { pass "the technology ends at M7" }
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getRoutingLevel] > 7} { incr above }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr above }
        }
    }
}
if {$above} { fail "$above shapes above M7" } else { pass "no supply or pin shape above M7" }
set channel [open $::env(CHECK_ROUTER)]
set router [read $channel]
close $channel
if {[regexp {M[89]|Pad} $router] || ![regexp -- {set_routing_layers\s+-signal\s+M\d-M7} $router] ||
    ![regexp -- {set_routing_layers\s+-clock\s+M\d-M7} $router]} {
    fail "the router's layer settings do not end at M7"
} else {
    pass "the router's layers end at M7"
}

# scan
# 1 where a net carries scan_en through buffers and pairs of inverters (clock inverters too, which
# repair may use), -1 where it carries its
# complement, 0 where it does not come from scan_en
proc from_scan_en {net} {
    global scan_en from_port
    if {$net eq "NULL"} { return 0 }
    if {[info exists from_port($net)]} { return $from_port($net) }
    set result [expr {$net eq $scan_en ? 1 : 0}]
    if {!$result} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set result [from_scan_en [[$inst findITerm A] getNet]]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set result [expr {-[from_scan_en [[$inst findITerm A] getNet]]}]
            }
        }
    }
    set from_port($net) $result
    return $result
}

set plain 0
set scan 0
set scan_en [[$block findBTerm scan_en] getNet]
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Spare flops (spare_*) are in no chain and have SE tied low. They alone are left out.
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master]} { incr spare_flops }
        continue
    }
    if {[string match SDF* $master]} {
        incr scan
        if {[from_scan_en [[$inst findITerm SE] getNet]] != 1} { incr loose }
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        incr plain
        if {$plain <= 3} { fail "[$inst getName] is a $master, not a scan flop" }
    }
}
if {$plain} { fail "$plain flops are not scan flops" }
set spare_note [expr {$spare_flops ? ", $spare_flops spare flops left out (in no chain, SE tied low)" : ""}]
if {$loose} { fail "$loose scan flops have SE off scan_en$spare_note" }
if {!$scan} { fail "the design has no scan flop" }
if {!$plain && !$loose && $scan} { pass "all $scan flops are scan flops on scan_en$spare_note" }

# spare cells
set spare_cells {
    inv0 INVx2 inv1 INVx2 buf BUFx4 nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33
    nand4 NAND4xp25 nor4 NOR4xp25 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 ao22 AO22x1 flop SDFHx1
    tie TIELOx1
}
set groups {}
set spares {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    if {[regexp {^spare_g(\d+)_(\w+)$} $name -> number role] && [dict exists $spare_cells $role]} {
        dict set groups $number $role $inst
    } else {
        lappend strays $name
    }
}
if {![llength $spares]} {
    if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1"} {
        fail "CHECK_SPARES=1 asks for spare groups, and the layout holds no spare_* cell"
    } else {
        puts "check_floorplan: no spare_* cell in the layout, so the spare rules are not run"
    }
    finish
}

set group_count [dict size $groups]
if {$group_count < 27 || $group_count > 33} {
    fail "$group_count spare groups, not 27 to 33"
} else {
    pass "$group_count spare groups, [llength $spares] spare cells"
}

set incomplete 0
dict for {number cells} $groups {
    set faults {}
    dict for {role cell} $spare_cells {
        if {![dict exists $cells $role]} {
            lappend faults "no $role"
            continue
        }
        set master [[[dict get $cells $role] getMaster] getName]
        if {$master ne "${cell}_ASAP7_75t_L"} { lappend faults "$role is $master" }
    }
    if {[llength $faults]} {
        incr incomplete
        if {$incomplete <= 3} { fail "spare group $number: [join $faults {, }]" }
    }
}
foreach name [lrange $strays 0 2] { fail "$name has no role of a spare group" }
if {$incomplete || [llength $strays]} {
    fail "$incomplete spare groups are not the 15 cells of their roles, [llength $strays] spare_* cells have no role"
} else {
    pass "every spare group holds its 15 cells by role and master"
}

# spares that a metal-only change uses, one name a line
set used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set list_path $::env(CHECK_SPARES_USED)
    if {![file readable $list_path]} {
        fail "the list of used spares $list_path is unreadable"
    } else {
        set list_file [open $list_path]
        set lines [split [read $list_file] \n]
        close $list_file
        set unknown 0
        foreach name [lmap line $lines { string trim $line }] {
            if {$name eq ""} continue
            if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
                incr unknown
                if {$unknown <= 3} { fail "used spare $name is not a spare cell of the layout" }
                continue
            }
            dict set used $name 1
        }
        if {$unknown} {
            fail "$unknown names of $list_path are not spare cells of the layout"
        } else {
            pass "[dict size $used] used spares in $list_path, each a spare cell of the layout"
        }
    }
}

# ties and the inputs and outputs of unused spares
set tie_faults 0
set tie_nets {}
dict for {number cells} $groups {
    if {![dict exists $cells tie]} continue
    set output [[dict get $cells tie] findITerm L]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL"} { dict set tie_nets [$net getName] $net }
    if {$net eq "NULL" || [$net getName] ne "spare_g${number}_low"} {
        incr tie_faults
        if {$tie_faults <= 3} {
            fail "spare_g${number}_tie drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not spare_g${number}_low"
        }
    }
}
if {$tie_faults} {
    fail "$tie_faults spare ties do not drive their group's net spare_gNN_low"
} else {
    pass "every spare tie drives its group's net spare_gNN_low"
}

set unused 0
set driving 0
set untied 0
dict for {number cells} $groups {
    dict for {role inst} $cells {
        if {$role eq "tie" || [dict exists $used [$inst getName]]} continue
        incr unused
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net eq "NULL"} continue
                incr driving
                if {$driving <= 3} { fail "unused spare [$inst getName] drives net [$net getName] from [$mterm getName]" }
            } elseif {$net eq "NULL" || [$net getName] ne "spare_g${number}_low"} {
                incr untied
                if {$untied <= 3} {
                    fail "pin [$mterm getName] of unused spare [$inst getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                }
            }
        }
    }
}
if {$driving} {
    fail "$driving outputs of the $unused unused spares drive nets"
} else {
    pass "no output of the $unused unused spares drives a net"
}
if {$untied} {
    fail "$untied inputs of the $unused unused spares are off their group's tie net"
} else {
    pass "every input of the $unused unused spares is on its group's tie net"
}

foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_low$} [$net getName]]} { dict set tie_nets [$net getName] $net }
}
set feeds 0
dict for {name net} $tie_nets {
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        incr feeds
        if {$feeds <= 3} { fail "tie net $name feeds [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        incr feeds
        if {$feeds <= 3} { fail "tie net $name feeds port [$bterm getName]" }
    }
}
if {$feeds} {
    fail "$feeds functional pins and ports on the [dict size $tie_nets] spare tie nets"
} else {
    pass "no tie feeding a functional pin or a port, [dict size $tie_nets] spare tie nets"
}

# macros from the database: pin edge, facing pairs and their channels, register file keepout
set macro_list {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pin_count
    }
    set side none
    if {$pin_count} {
        set side [expr {$pin_sum / $pin_count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    }
    lappend macro_list [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side \
                            [string match *regfile* [[$inst getMaster] getName]]]
}

proc overlap {x1 y1 x2 y2 box} {
    lassign $box bx1 by1 bx2 by2
    expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}
}

set pair_channels {}
if {![info exists ::env(MACRO_CHANNEL)]} {
    fail "MACRO_CHANNEL is not set, so the macro pairs are unknown"
} else {
    set channel_width [expr {round($::env(MACRO_CHANNEL) * [$block getDbUnitsPerMicron])}]
    set tolerance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
    foreach west $macro_list {
        lassign $west west_name - west_y1 west_x2 west_y2 west_side
        if {$west_side ne "east"} continue
        set nearest {}
        foreach east $macro_list {
            lassign $east - east_x1 east_y1 - - east_side
            if {$east_side ne "west" || $east_y1 != $west_y1 || $east_x1 < $west_x2} continue
            if {![llength $nearest] || $east_x1 < [lindex $nearest 1]} { set nearest $east }
        }
        if {![llength $nearest]} continue
        lassign $nearest east_name east_x1 - - east_y2
        if {abs($east_x1 - $west_x2 - $channel_width) > $tolerance} continue
        set channel_box [list $west_x2 $west_y1 $east_x1 [expr {max($west_y2, $east_y2)}]]
        set between 0
        foreach macro $macro_list {
            if {[overlap {*}$channel_box [lrange $macro 1 4]]} { incr between }
        }
        if {!$between} { lappend pair_channels [list "$west_name and $east_name" {*}$channel_box] }
    }
    if {[llength $macro_list] && ![llength $pair_channels]} { fail "no facing macro pair found among [llength $macro_list] macros" }
}

set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
    foreach macro $macro_list {
        if {[lindex $macro 6] && [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lrange $macro 1 4]]} {
            lappend keepouts [list [lindex $macro 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}

set misplaced 0
foreach inst $spares {
    set zones {}
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend zones "is not placed"
    } else {
        set box [$inst getBBox]
        set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach macro $macro_list {
            lassign $macro name x1 y1 x2 y2
            if {[overlap {*}$cell [list $x1 $y1 $x2 $y2]]} {
                lappend zones "under $name"
            } elseif {[overlap {*}$cell [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
                lappend zones "in the halo of $name"
            }
        }
        foreach channel $pair_channels {
            if {[overlap {*}$cell [lrange $channel 1 4]]} { lappend zones "in the channel of [lindex $channel 0]" }
        }
        foreach keepout $keepouts {
            if {[overlap {*}$cell [lrange $keepout 1 4]]} { lappend zones "in the pin keepout of [lindex $keepout 0]" }
        }
    }
    if {[llength $zones]} {
        incr misplaced
        if {$misplaced <= 3} { fail "spare [$inst getName] [join $zones {, }]" }
    }
}
set zone_note "[llength $macro_list] macros, [llength $pair_channels] channels, [llength $keepouts] pin keepout boxes"
if {$misplaced} {
    fail "$misplaced spare cells under a macro, in a halo, a channel or a pin keepout ($zone_note)"
} else {
    pass "no spare under a macro, in a halo, a channel or a pin keepout ($zone_note)"
}

# distance from each functional cell outside the channels to the centres of the groups' boxes
set centres {}
dict for {number cells} $groups {
    set box_x1 {}
    set box_y1 {}
    set box_x2 {}
    set box_y2 {}
    foreach inst [dict values $cells] {
        set box [$inst getBBox]
        lappend box_x1 [$box xMin]
        lappend box_y1 [$box yMin]
        lappend box_x2 [$box xMax]
        lappend box_y2 [$box yMax]
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$box_x1] + [tcl::mathfunc::max {*}$box_x2]) / 2.0}] \
                         [expr {([tcl::mathfunc::min {*}$box_y1] + [tcl::mathfunc::max {*}$box_y2]) / 2.0}]]
}
set first_limit [expr {20.0 * [$block getDbUnitsPerMicron]}]
set second_limit [expr {35.0 * [$block getDbUnitsPerMicron]}]
set judged 0
set in_channels 0
set far_first 0
set far_second 0
set worst_first {-1 "" 0 0}
set worst_second {-1 "" 0 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    foreach channel $pair_channels {
        lassign $channel - x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1; break }
    }
    if {$inside} {
        incr in_channels
        continue
    }
    incr judged
    set first Inf
    set second Inf
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $first} {
            set second $first
            set first $distance
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {$first > $first_limit} { incr far_first }
    if {$second > $second_limit} { incr far_second }
    if {$first > [lindex $worst_first 0]} { set worst_first [list $first [$inst getName] $x $y] }
    if {$second > [lindex $worst_second 0]} { set worst_second [list $second [$inst getName] $x $y] }
}
if {!$judged} {
    fail "no functional cell outside the macro channels to measure the spare groups against"
} else {
    foreach {far worst missing held} [list \
        $far_first $worst_first "no spare group within 20 um" "a spare group within 20 um" \
        $far_second $worst_second "fewer than two spare groups within 35 um" "two spare groups within 35 um"] {
        lassign $worst distance name x y
        set where [format "worst %.2f um at %s (%.2f, %.2f)" [microns $distance] $name [microns $x] [microns $y]]
        if {$far} {
            fail "$far of $judged functional cells have $missing ($in_channels in the macro channels left out), $where"
        } else {
            pass "$held of all $judged functional cells ($in_channels in the macro channels left out), $where"
        }
    }
}

finish
