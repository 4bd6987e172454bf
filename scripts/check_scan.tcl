foreach name {SCAN_DEF SCAN_TB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_scan: env($name) is not set" }
}
if {![file readable $::env(SCAN_DEF)]} { error "check_scan: cannot read $::env(SCAN_DEF)" }
set clocks [expr {[info exists ::env(SCAN_CLOCKS)] ? $::env(SCAN_CLOCKS) : {clk pclk}}]
set held [expr {[info exists ::env(SCAN_HOLD)] ? $::env(SCAN_HOLD) : {rst_n=1 presetn=1}}]
set compared [expr {[info exists ::env(SCAN_BITS)] ? $::env(SCAN_BITS) : 64}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set top [$block getName]

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# What a net reaches through buffers and inverters: scan inputs of flops and scan outputs, each
# with the number of inverters on the way.
proc scan_loads {net} {
    set loads {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend loads [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend loads [list flop [$inst getName] $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] $inversions }
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] [expr {$inversions + 1}] }
            }
        }
    }
    return $loads
}

# the port that a clock pin is reached from, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return "?"
}

# chains from the scan inputs
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend inputs $chain }
}
set inputs [lsort -integer $inputs]
if {![llength $inputs]} { fail "the design has no scan_in port" }
if {[llength $inputs] && [lindex $inputs end] != [llength $inputs] - 1} { fail "the scan_in ports are not numbered from 0 up" }

set chains {}
foreach chain $inputs {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set edges {}
    set end ""
    set visited {}
    set last "scan_in\[$chain\]"
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $chain stops at $last, which drives no net"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or stops after $last: [llength $loads] scan loads ([join [lmap load $loads { lindex $load 1 }] {, }])"
            break
        }
        lassign [lindex $loads 0] kind name through
        incr inversions $through
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $visited $name]} {
            fail "chain $chain comes back to $name"
            break
        }
        dict set visited $name 1
        lappend flops $name
        set last $name
        set inst [$block findInst $name]
        lappend edges [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        set output [$inst findITerm QN]
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
        } else {
            incr inversions
        }
        set net [$output getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $end"
        continue
    }
    if {![llength $flops]} {
        fail "chain $chain holds no flop"
        continue
    }

    # Latency in shift cycles: scan_in changes just after a rising edge and scan_out is sampled
    # just before one. Time counts in half periods, rising edges on even counts.
    set time 0
    foreach edge $edges {
        if {$edge eq "rise"} {
            set time [expr {$time % 2 ? $time + 1 : $time + 2}]
        } else {
            set time [expr {$time % 2 ? $time + 2 : $time + 1}]
        }
    }
    set latency [expr {$time / 2 + 1}]
    set roots [lsort -unique [lmap name $flops { clock_root [[[$block findInst $name] findITerm CLK] getNet] }]]
    if {[llength $roots] > 1} { fail "chain $chain mixes the clocks [join $roots {, }]" }
    dict set chains $chain [list [llength $flops] [expr {$inversions % 2}] $latency [join $roots ,]]
}

puts [format "%-6s %-7s %-9s %-8s %s" chain flops inverted latency clock]
dict for {chain row} $chains {
    lassign $row length inverted latency clock
    puts [format "%-6s %-7s %-9s %-8s %s" $chain $length [expr {$inverted ? "yes" : "no"}] $latency $clock]
}
set total [tcl::mathop::+ 0 {*}[lmap row [dict values $chains] { lindex $row 0 }]]
# Spare flops (spare_*) are in no chain and have SE tied low. They alone are left out of the count.
set flop_count 0
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
    } else {
        incr flop_count
    }
}
if {$spare_count} { puts "check_scan: $spare_count spare flops left out (spare_*: in no chain, SE tied low)" }
if {$total != $flop_count} { fail "the chains hold $total of the design's $flop_count scan flops" }
if {$failures} {
    puts "check_scan: $failures faults in the chains' structure"
    exit 1
}

# testbench
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [$bterm getIoType]
    if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} { dict set widths $name [expr {$bit + 1}] }
}
set hold_values {}
foreach pair $held {
    lassign [split $pair =] port value
    dict set hold_values $port $value
}
foreach port [concat $clocks scan_en scan_in scan_out [dict keys $hold_values]] {
    if {![dict exists $widths $port]} { fail "the design has no port $port" }
}
if {$failures} { exit 1 }

set chain_count [llength $inputs]
set latencies [lmap chain $inputs { lindex [dict get $chains $chain] 2 }]
set parities [lmap chain $inputs { lindex [dict get $chains $chain] 1 }]
set longest [tcl::mathfunc::max {*}$latencies]

set tb [open $::env(SCAN_TB) w]
puts $tb "`timescale 1ns/1ps"
puts $tb "module check_scan_tb;"
puts $tb ""
puts $tb "    localparam int CHAINS = $chain_count;"
puts $tb "    localparam int LATENCY \[CHAINS\] = '{[join $latencies {, }]};"
puts $tb "    localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
puts $tb "    localparam int SENT = [expr {$longest + $compared}];"
puts $tb "    localparam int CYCLES = [expr {2 * $longest + $compared}];"
puts $tb ""
dict for {port width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {[dict get $directions $port] eq "OUTPUT"} {
        puts $tb "    wire  $range$port;"
    } else {
        puts $tb "    logic $range$port;"
    }
}
puts $tb ""
set connections [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
puts $tb "    $top dut ([join $connections {, }]);"
puts $tb ""
puts $tb "    bit sent \[CHAINS\]\[SENT\];"
puts $tb "    int compared;"
puts $tb "    int mismatches;"
puts $tb "    int chain_mismatches \[CHAINS\];"
puts $tb ""
puts $tb "    initial begin"
dict for {port width} $widths {
    if {[dict get $directions $port] eq "OUTPUT" || $port in $clocks || $port in {scan_en scan_in}} continue
    set value [expr {[dict exists $hold_values $port] ? [dict get $hold_values $port] : 0}]
    puts $tb "        $port = '[expr {$value ? 1 : 0}];"
}
foreach clock $clocks {
    puts $tb "        $clock = 1'b0;"
}
puts $tb "        scan_en = 1'b1;"
puts $tb "        scan_in = '0;"
puts $tb "        for (int chain = 0; chain < CHAINS; chain++)"
puts $tb "            for (int index = 0; index < SENT; index++)"
puts $tb "                sent\[chain\]\[index\] = \$urandom_range(1, 0);"
puts $tb ""
puts $tb "        // rising edges at 5 ns into each 10 ns period, scan_in moves 2 ns after them"
puts $tb "        // and scan_out is sampled 2 ns before them"
puts $tb "        for (int cycle = 0; cycle < CYCLES; cycle++) begin"
puts $tb "            #3;"
puts $tb "            for (int chain = 0; chain < CHAINS; chain++) begin"
puts $tb "                automatic int index = cycle - LATENCY\[chain\];"
puts $tb "                if (index >= 0 && index < SENT) begin"
puts $tb "                    compared++;"
puts $tb "                    if (scan_out\[chain\] !== (sent\[chain\]\[index\] ^ INVERTED\[chain\])) begin"
puts $tb "                        if (chain_mismatches\[chain\] == 0)"
puts $tb "                            \$display(\"check_scan: chain %0d gives %b at cycle %0d, where bit %0d of scan_in was %b\","
puts $tb "                                     chain, scan_out\[chain\], cycle, index, sent\[chain\]\[index\]);"
puts $tb "                        chain_mismatches\[chain\]++;"
puts $tb "                        mismatches++;"
puts $tb "                    end"
puts $tb "                end"
puts $tb "            end"
puts $tb "            #2;"
foreach clock $clocks {
    puts $tb "            $clock = 1'b1;"
}
puts $tb "            #2;"
puts $tb "            for (int chain = 0; chain < CHAINS; chain++)"
puts $tb "                scan_in\[chain\] = cycle < SENT ? sent\[chain\]\[cycle\] : 1'b0;"
puts $tb "            #3;"
foreach clock $clocks {
    puts $tb "            $clock = 1'b0;"
}
puts $tb "        end"
puts $tb ""
puts $tb "        for (int chain = 0; chain < CHAINS; chain++)"
puts $tb "            if (chain_mismatches\[chain\] != 0)"
puts $tb "                \$display(\"check_scan: chain %0d, %0d of its bits differ\", chain, chain_mismatches\[chain\]);"
puts $tb "        \$display(\"check_scan: %0d chains shifted, %0d bits compared, %0d differ\", CHAINS, compared, mismatches);"
puts $tb "        if (mismatches != 0 || compared == 0)"
puts $tb "            \$error(\"check_scan: the chains do not shift\");"
puts $tb "        \$finish;"
puts $tb "    end"
puts $tb ""
puts $tb "endmodule"
close $tb
puts "check_scan: $chain_count chains, $total flops, testbench in $::env(SCAN_TB)"
