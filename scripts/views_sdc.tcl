#!/usr/bin/env tclsh
# usage: tclsh scripts/views_sdc.tcl SDC OUT ?-arrival FILE? ?-reference FILE? ?-leave_out COMMANDS?

proc fail {text} {
    puts stderr "views_sdc: $text"
    exit 1
}

set usage "usage: views_sdc.tcl SDC OUT ?-arrival FILE? ?-reference FILE? ?-leave_out COMMANDS?"
if {[llength $argv] < 2 || [llength $argv] % 2} { fail $usage }
lassign $argv source_path out_path
set arrival_path ""
set reference_path ""
set leave_out {}
foreach {option value} [lrange $argv 2 end] {
    switch -- $option {
        -arrival { set arrival_path $value }
        -reference { set reference_path $value }
        -leave_out { set leave_out $value }
        default { fail $usage }
    }
}
if {![file readable $source_path]} { fail "cannot read $source_path" }

# mean clock arrivals by corner, lines of CORNER CLOCK PS
set arrivals {}
if {$arrival_path ne ""} {
    if {![file readable $arrival_path]} { fail "cannot read $arrival_path" }
    set channel [open $arrival_path]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} { fail "$arrival_path: bad line '$line'" }
        lassign $line corner clock time
        dict set arrivals $clock $corner $time
    }
    close $channel
}

# reference pins by clock, lines of CLOCK PIN
set references {}
if {$reference_path ne ""} {
    if {![file readable $reference_path]} { fail "cannot read $reference_path" }
    set channel [open $reference_path]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 2} { fail "$reference_path: bad line '$line'" }
        dict set references {*}$line
    }
    close $channel
}

# the source as top-level commands, each with its line
set channel [open $source_path]
set lines [split [read $channel] \n]
close $channel
set items {}
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        set trimmed [string trim $line]
        if {$trimmed eq ""} { lappend items [list blank $number ""]; continue }
        if {[string index $trimmed 0] eq "#"} { lappend items [list comment $number $trimmed]; continue }
        set first $number
    }
    append command $line \n
    if {[info complete $command]} {
        lappend items [list command $first $command]
        set command ""
    }
}
if {$command ne ""} { fail "$source_path: the command from line $first is not complete" }

# Each command runs in a child interpreter whose SDC commands write themselves out with every
# value and collection spelled out.
set emitted {}
set sdc_commands {
    set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check set_sense
    set_case_analysis set_timing_derate set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    group_path
}
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}

proc is_object {value} {
    expr {[string is list $value] && [llength $value] == 3 && [lindex $value 0] eq "::object"}
}

proc patterns {names} {
    if {[llength $names] == 1} { return [list [lindex $names 0]] }
    if {[regexp {[\s{}]} [join $names ""]]} { return [list $names] }
    return "{[join $names " "]}"
}

proc render {value} {
    if {[is_object $value]} {
        lassign $value - kind names
        return [expr {[llength $names] ? "\[$kind [patterns $names]\]" : "\[$kind\]"}]
    }
    if {[string is list $value] && [llength $value] > 1} {
        set kinds {}
        set patterns {}
        foreach element $value {
            if {![is_object $element]} { set kinds {}; break }
            lappend kinds [lindex $element 1]
            lappend patterns {*}[lindex $element 2]
        }
        if {[llength [lsort -unique $kinds]] == 1} {
            return "\[[lindex $kinds 0] [patterns $patterns]\]"
        }
    }
    return [list $value]
}

proc emit {name args} {
    global emitted leave_out
    if {$name in $leave_out} return
    set words [list $name]
    foreach value $args { lappend words [render $value] }
    lappend emitted [join $words " "]
}

proc collection {kind args} {
    foreach option {-quiet -regexp -nocase -hierarchical -filter -of_objects} {
        if {$option in $args} { fail "$kind $option is not handled" }
    }
    if {[llength $args] > 1} { fail "$kind takes one list of patterns here, not '$args'" }
    list ::object $kind [lindex $args 0]
}

proc comment {text} {
    set lines {}
    set line "#"
    foreach word $text {
        if {[string length "$line $word"] > 100} { lappend lines $line; set line "#" }
        append line " $word"
    }
    lappend lines $line
}

proc clock_edge {clock} {
    global arrivals emitted references
    set text "Delays on $clock count from its mean arrival at the block's registers, not from the $clock pin."
    if {[dict exists $references $clock]} {
        append text " The clock pin of [dict get $references $clock] stands for that arrival at every corner."
    }
    if {[dict exists $arrivals $clock]} {
        set figures {}
        dict for {corner time} [dict get $arrivals $clock] { lappend figures [format "%.1f ps at %s" $time $corner] }
        append text " With a sharp edge at the pin, that arrival follows it by\
            [join [lrange $figures 0 end-1] ", "] and [lindex $figures end]."
    }
    lappend emitted {*}[comment $text]
    if {[dict exists $references $clock]} {
        return [list -clock $clock -reference_pin [list ::object get_pins [list [dict get $references $clock]]]]
    }
    list -clock $clock
}

proc check_source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} { fail "source $path is not handled" }
}

interp create child
child eval [list set ::clock_tree_built 1]
foreach name $sdc_commands { child alias $name emit $name }
foreach kind {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} { child alias $kind collection $kind }
foreach kind {all_inputs all_outputs all_clocks} {
    child alias $kind collection $kind
}
child alias at_mean_arrival clock_edge
child alias source check_source
child eval {
    proc unknown {name args} { error "no rule for the command $name" }
}

# Comments stay beside what they explain. A run of comments whose commands wrote nothing, such as
# the label over the port collections, goes at the next blank line or comment.
set out {}
set pending {}
set stale 0
foreach item $items {
    lassign $item kind number text
    switch $kind {
        blank {
            if {$stale} { set pending {}; set stale 0 }
            if {[llength $out] && [lindex $out end] ne ""} { lappend out "" }
        }
        comment {
            if {$stale} { set pending {}; set stale 0 }
            lappend pending $text
        }
        command {
            set emitted {}
            if {[catch {child eval $text} message]} { fail "$source_path line $number: $message" }
            if {[llength $emitted]} {
                lappend out {*}$pending {*}$emitted
                set pending {}
                set stale 0
            } elseif {[llength $pending]} {
                set stale 1
            }
        }
    }
}
while {[llength $out] && [lindex $out end] eq ""} { set out [lrange $out 0 end-1] }

# Every exception needs its reason: the nearest comments above it in its paragraph must hold a
# sentence, not only a label.
set missing {}
for {set index 0} {$index < [llength $out]} {incr index} {
    set entry [lindex $out $index]
    if {[lindex [split $entry] 0] ni $exceptions} continue
    set above $index
    while {$above > 0 && [string index [lindex $out $above-1] 0] ni {# ""}} { incr above -1 }
    set reasoned 0
    while {$above > 0 && [string index [lindex $out $above-1] 0] eq "#"} {
        incr above -1
        if {[string index [lindex $out $above] end] eq "."} { set reasoned 1 }
    }
    if {!$reasoned} { lappend missing $entry }
}
if {[llength $missing]} {
    fail "$source_path: exceptions without a reason:\n  [join $missing "\n  "]"
}

set channel [open $out_path.tmp w]
puts $channel "# written by scripts/views_sdc.tcl from $source_path"
puts $channel ""
puts $channel [join $out \n]
close $channel
file rename -force $out_path.tmp $out_path
puts "views_sdc: $out_path, [llength [lsearch -all -not -regexp $out {^(#|$)}]] commands"
