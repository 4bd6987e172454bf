foreach name {COMPARE_DEF COMPARE_SPEF COMPARE_SDC COMPARE_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_clock_compare: env($name) is not set" }
}
foreach name {COMPARE_DEF COMPARE_SPEF COMPARE_SDC} {
    if {![file readable $::env($name)]} { error "report_clock_compare: cannot read $::env($name)" }
}
set label $::env(COMPARE_LABEL)
set tech_lef [expr {[info exists ::env(COMPARE_TECH_LEF)] && $::env(COMPARE_TECH_LEF) ne "" ?
                    $::env(COMPARE_TECH_LEF) : "build/platform/asap7_tech_m7.lef"}]
set sinks_file [expr {[info exists ::env(COMPARE_SINKS)] ? $::env(COMPARE_SINKS) : ""}]

# libraries at the three corners
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {ss SS tt TT ff FF}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
        }
    }
    foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$cell.lib
    }
}

# layout
# The grade's DEF defines the tree builder's rule with widths for M1 to M7 only, which the kit's
# nine-metal LEF refuses, so both layouts are read through the seven-metal LEF.
read_lef $tech_lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(COMPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints and parasitics, the same extraction at every corner
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(COMPARE_SPEF)
}
suppress_message STA 1010

puts "report_clock_compare: $label layout $::env(COMPARE_DEF), parasitics $::env(COMPARE_SPEF), SDC $::env(COMPARE_SDC)"
set periods [lmap clock [all_clocks] { format "%s period %.1f ps" [get_name $clock] [get_property $clock period] }]
puts "report_clock_compare: $label [join $periods {, }]"

# The tree of a clock is every net from its port through buffers, inverters and clock gates. Each
# pin gets the pin before it, so that a sink's path can be walked back to the port, and each net
# the count of buffers and inverters above it. Pins go by the timer's names, which drop the DEF's
# escapes before brackets.
proc cell_kind {master} {
    if {[regexp {^(BUF|HB)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[string match ICG* $master]} { return gate }
    return sink
}

proc master_of {inst} {
    [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] getMaster] getName
}

proc pin_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc walk_tree {port} {
    global block
    set tree [dict create nets {} cells {} sinks {} before {}]
    set net [[$block findBTerm $port] getNet]
    set pending [list [list $net $port 0 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net driver levels gates
        if {$net eq "NULL" || [dict exists $tree nets [$net getName]]} continue
        dict set tree nets [$net getName] [list $levels $driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [pin_name $iterm]
            dict set tree before $pin $driver
            set master [[$inst getMaster] getName]
            set kind [cell_kind $master]
            set output ""
            if {$kind in {buffer inverter}} {
                set output [$inst findITerm Y]
            } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output eq "" || $output eq "NULL"} {
                dict set tree sinks $pin [list $levels $gates]
                continue
            }
            set output_pin [pin_name $output]
            dict set tree before $output_pin $pin
            dict set tree cells [file dirname $output_pin] [list $kind $master $levels]
            set next_levels [expr {$kind eq "gate" ? $levels : $levels + 1}]
            set next_gates [expr {$kind eq "gate" ? $gates + 1 : $gates}]
            lappend pending [list [$output getNet] $output_pin $next_levels $next_gates]
        }
    }
    return $tree
}

# routed length of a net by layer, in um, and the part of it drawn under a non-default rule
# A path of the router's wire is under the rule when the decoder reports a rule for it; the taper
# next to pins carries none.
proc wire_lengths {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set ruled 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set previous {}
            set ruled 0
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) +
                                   abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                set layer [[$decoder getLayer] getName]
                add_to lengths [list $layer all] $length
                if {$ruled} { add_to lengths [list $layer rule] $length }
            }
            set previous $point
        }
    }
    return $lengths
}

proc add_to {name keys value} {
    upvar 1 $name table
    if {![info exists table]} { set table {} }
    set old [expr {[dict exists $table {*}$keys] ? [dict get $table {*}$keys] : 0.0}]
    dict set table {*}$keys [expr {$old + $value}]
}

proc sum {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] : 0.0}
}

proc finite {value} {
    expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}
}

# late arrival of the clock's rising edge at a pin, at one corner, rising or falling there
# The late figure carries the SDC's derates, as the project's clock tree check reads insertion.
proc late_arrival {clock corner pin edge} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    set mark [expr {$edge eq "rise" ? "r" : "f"}]
    if {![regexp "\\($clock \\^\\)(?: r \\S+)? $mark \[^:\]+:(\\S+)" $text -> late]} { return "" }
    if {![finite $late]} { return "" }
    return $late
}

proc port_arrival {clock corner port} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_ports $port]]
    if {![regexp "\\($clock \\^\\) r \[^:\]+:(\\S+)" $text -> late] || ![finite $late]} { return 0.0 }
    return $late
}

set failures 0
set sink_rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set port [get_name [lindex $sources 0]]
    set tree [walk_tree $port]
    set registers [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
    if {![llength $registers]} {
        puts "FAIL clock $name reaches no register"
        incr failures
        continue
    }

    # levels from the port to each register
    set levels {}
    set gated 0
    set unreached {}
    foreach pin $registers {
        if {![dict exists $tree sinks $pin]} {
            lappend unreached $pin
            continue
        }
        lassign [dict get $tree sinks $pin] count gates
        dict incr levels $count
        dict set sink_rows [list $name $pin] levels $count
        if {$gates} { incr gated }
    }
    if {[llength $unreached]} {
        puts "FAIL [llength $unreached] registers of $name are not on its tree, first [lindex $unreached 0]"
        incr failures
        continue
    }
    set depths [lsort -integer [dict keys $levels]]
    puts [format "report_clock_compare: %s %s %d sinks, levels %d to %d, %d sinks behind a clock gate" $label $name \
              [llength $registers] [lindex $depths 0] [lindex $depths end] $gated]
    set counts [lmap depth $depths { format %d:%d $depth [dict get $levels $depth] }]
    puts "report_clock_compare: $label $name sinks by level: [join $counts {, }]"

    # cells of the tree by master
    set masters {}
    dict for {inst cell} [dict get $tree cells] {
        lassign $cell kind master
        dict incr masters [list $kind $master]
    }
    foreach kind {buffer inverter gate} {
        set counts [lsort -index 0 [lmap key [dict keys $masters] {
            if {[lindex $key 0] ne $kind} continue
            list [lindex $key 1] [dict get $masters $key]
        }]]
        set total [sum [lmap item $counts { lindex $item 1 }]]
        set listed [join [lmap item $counts { join $item " " }] {, }]
        puts [format "report_clock_compare: %s %s %ss %d%s" $label $name $kind [expr {int($total)}] \
                  [expr {[llength $counts] ? ": $listed" : ""}]]
    }

    # wire of the tree by layer and by level, and the part under a non-default rule
    set by_layer {}
    set by_level {}
    set rule_nets 0
    set unrouted {}
    dict for {net_name net_item} [dict get $tree nets] {
        lassign $net_item depth driver
        set net [$block findNet $net_name]
        if {[$net getNonDefaultRule] ne "NULL"} { incr rule_nets }
        set lengths [wire_lengths $net]
        if {![dict size $lengths]} { lappend unrouted $net_name }
        dict for {layer parts} $lengths {
            dict for {part value} $parts {
                add_to by_layer [list $layer $part] $value
                add_to by_level [list $depth $part] $value
            }
        }
        add_to by_level [list $depth nets] 1
        set driver_master [expr {$driver eq $port ? "port" : [master_of [file dirname $driver]]}]
        add_to by_level [list $depth drivers $driver_master] 1
    }
    if {[llength $unrouted]} {
        puts "FAIL [llength $unrouted] nets of the $name tree have no routed wire, first [lindex $unrouted 0]"
        incr failures
    }
    set total [sum [lmap layer [dict keys $by_layer] { dict get $by_layer $layer all }]]
    foreach layer [dict keys $by_layer] {
        if {![dict exists $by_layer $layer rule]} { dict set by_layer $layer rule 0.0 }
    }
    set total_rule [sum [lmap layer [dict keys $by_layer] { dict get $by_layer $layer rule }]]
    puts [format "report_clock_compare: %s %s wire %.1f um on %d nets, %.1f um of it under a non-default rule on %d nets" \
              $label $name $total [dict size [dict get $tree nets]] $total_rule $rule_nets]
    foreach layer [lsort [dict keys $by_layer]] {
        puts [format "report_clock_compare: %s %s wire on %s %.1f um, under the rule %.1f um" $label $name $layer \
                  [dict get $by_layer $layer all] [dict get $by_layer $layer rule]]
    }
    foreach depth [lsort -integer [dict keys $by_level]] {
        foreach part {all rule} {
            if {![dict exists $by_level $depth $part]} { dict set by_level $depth $part 0.0 }
        }
        set drivers [lmap {master count} [dict get $by_level $depth drivers] { format "%.0f %s" $count $master }]
        puts [format "report_clock_compare: %s %s nets below %d buffers and inverters: %.0f nets, %.1f um, %.1f um under\
                      the rule, driven by %s" $label $name $depth [dict get $by_level $depth nets] \
                  [dict get $by_level $depth all] [dict get $by_level $depth rule] [join $drivers {, }]]
    }

    # insertion at each corner, the late rising arrival at every register from the port
    set worst {}
    foreach corner [dict keys $corners] {
        set start [port_arrival $name $corner $port]
        set arrivals {}
        set untimed 0
        foreach pin $registers {
            set arrival [late_arrival $name $corner $pin rise]
            if {$arrival eq ""} {
                incr untimed
                continue
            }
            set arrival [expr {$arrival - $start}]
            lappend arrivals $arrival
            dict set sink_rows [list $name $pin] $corner $arrival
            if {![dict exists $worst $corner] || $arrival > [lindex [dict get $worst $corner] 1]} {
                dict set worst $corner [list $pin $arrival]
            }
        }
        if {![llength $arrivals]} {
            puts "FAIL no register of $name is timed at $corner"
            incr failures
            continue
        }
        puts [format "report_clock_compare: %s %s %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, %d sinks%s" \
                  $label $name [string toupper $corner] [tcl::mathfunc::min {*}$arrivals] \
                  [expr {[sum $arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
                  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals] \
                  [expr {$untimed ? ", $untimed untimed" : ""}]]
    }

    # cell and wire delay along the path to the latest register
    # A pin's edge is that of the sink's rising edge after the inverters between them.
    dict for {corner item} $worst {
        lassign $item sink latest
        set path [list $sink]
        while {[dict exists $tree before [lindex $path 0]]} {
            set path [linsert $path 0 [dict get $tree before [lindex $path 0]]]
        }
        set inverted 0
        foreach pin $path {
            set inst [file dirname $pin]
            if {$pin ne $port && [file tail $pin] eq "Y" && [cell_kind [master_of $inst]] eq "inverter"} {
                incr inverted
            }
        }
        set cell_delay 0.0
        set wire_delay 0.0
        set cells 0
        set previous [port_arrival $name $corner $port]
        set stages {}
        foreach pin [lrange $path 1 end] {
            set inst [file dirname $pin]
            set master [master_of $inst]
            set kind [cell_kind $master]
            if {[file tail $pin] eq "Y" && $kind eq "inverter"} { incr inverted -1 }
            set arrival [late_arrival $name $corner $pin [expr {$inverted % 2 ? "fall" : "rise"}]]
            if {$arrival eq ""} {
                puts "FAIL no arrival at $pin on the path to $sink at $corner"
                incr failures
                break
            }
            set step [expr {$arrival - $previous}]
            if {[get_property [get_pins $pin] direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
                lappend stages [format "%s %.1f" $master $step]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
                lappend stages [format "wire %.1f" $step]
            }
            set previous $arrival
        }
        puts [format "report_clock_compare: %s %s %s latest sink %s at %.1f ps: cells %.1f ps, wires %.1f ps, %d cells" \
                  $label $name [string toupper $corner] $sink $latest $cell_delay $wire_delay $cells]
        puts "report_clock_compare: $label $name [string toupper $corner] path [join $stages {, }]"
    }
}

# what the trees leave to the registers: worst setup and hold from register to register
dict for {corner process} $corners {
    set worst {}
    foreach delay {max min} {
        set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $delay \
                       -scene $corner -sort_by_slack -group_path_count 1]
        set slacks [lmap path $paths { get_property $path slack }]
        if {![llength $slacks]} {
            puts "FAIL no register-to-register path at $corner"
            incr failures
            set slacks {NaN}
        }
        lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "report_clock_compare: %s %s register to register, worst setup %.1f ps, worst hold %.1f ps" $label $process {*}$worst]
}

if {$sinks_file ne ""} {
    set channel [open $sinks_file w]
    puts $channel "clock\tpin\tlevels\tss\ttt\tff"
    dict for {key times} $sink_rows {
        lassign $key name pin
        set row [list $name $pin [dict get $times levels]]
        foreach corner [dict keys $corners] {
            lappend row [expr {[dict exists $times $corner] ? [format %.3f [dict get $times $corner]] : "-"}]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

if {$failures} {
    puts "report_clock_compare: $label, $failures faults"
    exit 1
}
puts "report_clock_compare: $label done"
