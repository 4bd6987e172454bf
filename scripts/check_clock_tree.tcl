foreach name {CLOCK_DEF CLOCK_SDC CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_clock_tree: env($name) is not set" }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
    if {![file readable $::env($name)]} { error "check_clock_tree: cannot read $::env($name)" }
}
set corner $::env(CLOCK_CORNER)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set slews_file [expr {[info exists ::env(CLOCK_SLEWS)] ? $::env(CLOCK_SLEWS) : ""}]
set mode [lindex [split [file tail $::env(CLOCK_SDC)] .] end-1]

# one corner a session, so that every figure below belongs to it
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$cell.lib
}
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# The SDC's slew limits are recorded as it is read, since the timer has no command that
# lists them.
set limits {}
rename ::set_max_transition ::check_clock_tree_set_max_transition
proc ::set_max_transition {args} {
    lappend ::limits $args
    uplevel 1 [list ::check_clock_tree_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source build/platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# limits on clock paths: a limit on a clock, or on the whole design, without -data_path
set clock_limits {}
foreach call $limits {
    if {"-data_path" in $call} continue
    set values [lmap word $call { if {[string index $word 0] eq "-"} continue; set word }]
    lassign $values value objects
    foreach object $objects {
        if {[catch {get_name $object} name]} continue
        if {[llength [get_clocks -quiet $name]]} {
            dict lappend clock_limits $name $value
        } elseif {$name eq [current_design]} {
            foreach clock [all_clocks] { dict lappend clock_limits [get_name $clock] $value }
        }
    }
}

# The tree of a clock is every net from its port through buffers, inverters and clock gates.
proc tree_pins {port} {
    global block
    set pins {}
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
            }
            if {$output ne "" && $output ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $pins
}

proc finite {value} {
    expr {[string is double -strict $value] && $value > -1e30 && $value < 1e30}
}

set failures 0
set slew_rows {}
puts "check_clock_tree: mode $mode, corner $corner, parasitics $parasitics"
puts [format "%-8s %6s %6s %8s %8s %8s %8s %10s %8s" clock sinks pins insertion earliest latest skew "worst slew" limit]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set port [get_name [lindex $sources 0]]
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        puts "FAIL clock $name reaches no register"
        incr failures
        continue
    }
    # The timer passes no rising edge through a clock gate whose enable the mode holds at 1, so
    # the registers behind it are counted as untimed in shift.
    set groups {}
    set untimed 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![finite $arrival]} {
            incr untimed
            continue
        }
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        set kind [expr {$master ne "NULL" && [$master isBlock] ? "macros" : "flops"}]
        dict lappend groups all $arrival
        dict lappend groups $kind $arrival
    }
    if {![dict exists $groups all]} {
        puts "FAIL no sink of $name is timed"
        incr failures
        continue
    }
    set worst 0.0
    set worst_pin ""
    set unslewed 0
    set over {}
    set limit [expr {[dict exists $clock_limits $name] ? [tcl::mathfunc::min {*}[dict get $clock_limits $name]] : ""}]
    set pins [tree_pins $port]
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {![finite $slew]} {
            incr unslewed
            lappend slew_rows [list $name $pin_name -]
            continue
        }
        lappend slew_rows [list $name $pin_name [format %.1f $slew]]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
        if {$limit ne "" && $slew > $limit} { lappend over [list $pin_name $slew] }
    }
    foreach kind {all flops macros} {
        if {![dict exists $groups $kind] || ($kind ne "all" && [llength [dict keys $groups]] < 3)} continue
        set arrivals [dict get $groups $kind]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set label [expr {$kind eq "all" ? $name : "  $kind"}]
        if {$kind eq "all"} {
            puts [format "%-8s %6d %6d %8.1f %8.1f %8.1f %8.1f %10.1f %8s" $label [llength $arrivals] [llength $pins] \
                      $mean $earliest $latest [expr {$latest - $earliest}] $worst [expr {$limit eq "" ? "none" : $limit}]]
        } else {
            puts [format "%-8s %6d %6s %8.1f %8.1f %8.1f %8.1f" $label [llength $arrivals] "" \
                      $mean $earliest $latest [expr {$latest - $earliest}]]
        }
    }
    puts "         worst slew at $worst_pin"
    if {$untimed || $unslewed} { puts "         untimed: $untimed sinks, $unslewed tree pins without a slew" }
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        puts [format "FAIL %s slew %.1f over the limit %s on %s" [lindex $item 0] [lindex $item 1] $limit $name]
    }
    if {[llength $over]} {
        puts "FAIL [llength $over] pins of the $name tree are over the SDC's limit of $limit"
        incr failures
    }
}
puts "times in the SDC's unit; insertion is the mean rising arrival at the sinks, skew its spread"
if {$slews_file ne ""} {
    set channel [open $slews_file w]
    puts $channel "clock\tpin\tslew"
    foreach row $slew_rows { puts $channel [join $row \t] }
    close $channel
    puts "check_clock_tree: the slew of each tree pin is in $slews_file"
}
if {$failures} {
    puts "check_clock_tree: $mode $corner, $failures faults"
    exit 1
}
set unlimited {}
foreach clock [all_clocks] {
    if {![dict exists $clock_limits [get_name $clock]]} { lappend unlimited [get_name $clock] }
}
if {[llength $unlimited] == [llength [all_clocks]]} {
    puts "check_clock_tree: $mode $corner, the SDC sets no clock-path slew limit, so no slew is judged"
} elseif {[llength $unlimited]} {
    puts "check_clock_tree: $mode $corner, every limited clock within its SDC limit; no limit set on [join $unlimited {, }]"
} else {
    puts "check_clock_tree: $mode $corner, every clock within its SDC limit"
}
