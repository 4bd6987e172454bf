# Every flop becomes its scan twin after the floorplan, and the chains are stitched by location
# after the first global placement. SDFH and SDFL have only QN, as the plain DFFHQN and DFFLQN
# that synthesis maps to, so a swap keeps every functional net.

proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    if {$scan_en eq "NULL"} { error "scan: port scan_en drives no net" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} continue
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master -> edge drive vt]} {
            if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} { error "scan: [$inst getName] is a $master, which has no scan twin" }
            continue
        }
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "scan: no scan twin of $master" }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename $name.plain
        set scan [odb::dbInst_create $block $twin $name]
        foreach pin {CLK D QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        # until the chains are stitched, SI follows D, so the flop loads the same value whatever SE is
        [$scan findITerm SI] connect [dict get $nets D]
        [$scan findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# the port that a clock pin is reached from, through buffers, inverters and clock gates
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_chain_order {flops chains} {
    set sorted [lsort -real -index 1 $flops]
    set per_chain [expr {int(ceil(double([llength $sorted]) / $chains))}]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        if {![llength $strip]} { error "scan: too few flops for $chains chains" }
        # up the west half of the strip and back down the east half, so both ends lie south
        set middle [lindex [lsort -real [lmap flop $strip { lindex $flop 1 }]] [expr {[llength $strip] / 2}]]
        set up {}
        set down {}
        foreach flop $strip {
            if {[lindex $flop 1] < $middle} { lappend up $flop } else { lappend down $flop }
        }
        set order [concat [lsort -real -index 2 $up] [lsort -real -decreasing -index 2 $down]]
        set names [lmap flop $order { lindex $flop 0 }]
        # no chain may end on a synchronizer's first stage, which the crossing check refuses
        if {[regexp {\.stage1(\$\S*)?$} [lindex $names end]]} {
            for {set i [expr {[llength $names] - 2}]} {$i >= 0} {incr i -1} {
                if {![regexp {\.stage1(\$\S*)?$} [lindex $names $i]]} {
                    set last [lindex $names end]
                    set names [lreplace $names end end [lindex $names $i]]
                    set names [lreplace $names $i $i $last]
                    break
                }
            }
        }
        lappend result $names
    }
    return $result
}

# removes the ties and buffers that only drove a scan output
proc scan_sweep {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { scan_sweep $input }
}

# Chains 14 and 15 take the APB flops and chains 0 to 13 the core flops, as the constraints expect.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set domains {clk {} pclk {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        # spare flops join no chain: their clock and scan enable are tied low
        if {[string match spare_* [$inst getName]]} continue
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} { error "scan: [$inst getName] is clocked from '$root'" }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list [$inst getName] $x $y]
    }

    set chains [concat [scan_chain_order [dict get $domains clk] 14] [scan_chain_order [dict get $domains pclk] 2]]
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $in_port connect $net
        }
        foreach name [lindex $chains $chain] {
            set inst [$block findInst $name]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        # the port leaves its tie net and is driven by the last flop of the chain
        set tie_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $net
        if {$tie_net ne "NULL"} { scan_sweep $tie_net }
        lappend lengths [llength [lindex $chains $chain]]
    }
    puts "scan: 16 chains stitched, lengths [join $lengths { }]"
}

# the flop whose SI a net reaches through buffers and pairs of inverters, or else the scan output
proc scan_next {net} {
    set found [scan_search $net SI]
    if {$found eq ""} { set found [scan_search $net scan_out] }
    return $found
}

proc scan_search {net want {inverted 0} {depth 0}} {
    if {$depth > 16} { return "" }
    if {!$inverted && $want eq "scan_out"} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {!$inverted && $want eq "SI" && [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set found [scan_search [[$inst findITerm Y] getNet] $want [expr {[string match *INV $kind] ? !$inverted : $inverted}] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# Once the clock tree stands, each chain keeps its flops and its two ends, and its inner flops
# are put in order leaf by leaf, so that a shift crosses between leaves of the tree only a few
# times. A shift within a leaf has next to no skew and needs no hold buffer.
proc scan_restitch {} {
    set block [ord::get_db_block]
    set crossings {}
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set flops {}
        set next [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$next ne "" && ![string match scan_out* $next]} {
            lappend flops $next
            set next [scan_next [[$next findITerm QN] getNet]]
        }
        if {$next ne "scan_out\[$chain\]" || [llength $flops] < 3} {
            error "scan: chain $chain leads through [llength $flops] flops to '$next'"
        }

        set first [lindex $flops 0]
        set last [lindex $flops end]
        set leaf_of {}
        set leaves {}
        foreach flop $flops {
            set leaf [[$flop findITerm CLK] getNet]
            dict set leaf_of $flop $leaf
            if {$leaf ni $leaves} { lappend leaves $leaf }
        }
        set first_leaf [dict get $leaf_of $first]
        set last_leaf [dict get $leaf_of $last]
        set leaves [concat [list $first_leaf] [lsearch -all -inline -not -exact $leaves $first_leaf]]
        if {$last_leaf ne $first_leaf} {
            set leaves [concat [lsearch -all -inline -not -exact $leaves $last_leaf] [list $last_leaf]]
        }
        set order [list $first]
        foreach leaf $leaves {
            foreach flop [lrange $flops 1 end-1] {
                if {[dict get $leaf_of $flop] eq $leaf} { lappend order $flop }
            }
        }
        lappend order $last

        set old_nets {}
        set crossed 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            set si [[lindex $order $i] findITerm SI]
            lappend old_nets [[$si getNet] getName]
            $si disconnect
            $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
            if {[dict get $leaf_of [lindex $order $i]] ne [dict get $leaf_of [lindex $order [expr {$i - 1}]]]} { incr crossed }
        }
        # a sweep can take an earlier net of the list with it
        foreach name [lsort -unique $old_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { scan_sweep $net }
        }
        lappend crossings $crossed
        lappend lengths [llength $flops]
    }
    puts "scan: chains put in order by clock leaf, lengths [join $lengths { }]"
    puts "scan: leaf crossings [join $crossings { }]"
}
