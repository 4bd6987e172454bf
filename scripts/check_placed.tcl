# openroad -exit scripts/check_placed.tcl with env(CHECK_PLACED): a placed DEF.
# Fails on an illegal cell or macro and on a supply pin left unconnected.

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

if {![info exists ::env(CHECK_PLACED)] || ![file readable $::env(CHECK_PLACED)]} {
    puts "FAIL input CHECK_PLACED is missing or unreadable"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(CHECK_PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 24} {
    fail "macros: [llength $macros] found, 24 expected"
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# every supply pin on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins unconnected"
}

if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: macros legal, cells legal, every supply pin connected"
