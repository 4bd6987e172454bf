proc worst_slack {delay scene} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# setup and hold in func at both corners, hold in shift, the worst paths and the electrical limits
proc report_timing {stage reports} {
    file mkdir $reports
    report_checks -path_delay max -scene ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup_ss.txt
    report_checks -path_delay max -scene ff -group_path_count 5 -digits 1 > $reports/setup_ff.txt
    foreach scene {ss ff shift_ss shift_ff} {
        report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/hold_$scene.txt
    }
    foreach corner {ss ff} {
        puts [format "%s: %s setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $stage $corner \
                  [worst_slack max $corner] [worst_slack min $corner] [worst_slack min shift_$corner]]
    }
    report_tns -digits 1
    report_tns -min -digits 1

    # electrical limits with scan_en free, so that its tree is judged too
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt
    read_constraints
    set channel [open $reports/electrical.txt]
    set violators [regexp -all -line {VIOLATED\)?\s*$} [read $channel]]
    close $channel
    puts "$stage: $violators slew and capacitance violations"
}

proc report_clocks {stage reports} {
    with_output_to_variable text {
        foreach corner {ss ff} {
            puts "== $corner"
            report_clock_skew -corner $corner -digits 1
            report_clock_latency -corner $corner -digits 1
        }
    }
    foreach corner {ss ff} {
        foreach clock {clk pclk} {
            set line "$stage: [clock_balance $clock $corner]"
            append text "$line\n"
            puts $line
        }
    }
    set channel [open $reports/clocks.txt w]
    puts $channel $text
    close $channel
}

# The clock's rising edge at the flops and at the macros, midway between early and late arrival.
proc rise_arrival {clock corner pin} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2}
}

proc clock_balance {clock corner} {
    set flops {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [rise_arrival $clock $corner $pin]
        if {$arrival ne ""} { lappend flops $arrival }
    }
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -quiet "[$inst getName]/*clk"] {
            set arrival [rise_arrival $clock $corner $pin]
            if {$arrival ne ""} { lappend macros $arrival }
        }
    }
    if {![llength $flops]} { return "$clock $corner: no flops" }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set text [format "%s %s: %d flops at %.1f ps on average, %.1f to %.1f" $clock $corner [llength $flops] $mean \
                  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
    if {[llength $macros]} {
        append text [format ", %d macro pins %+.1f to %+.1f ps from that" [llength $macros] \
                         [expr {[tcl::mathfunc::min {*}$macros] - $mean}] [expr {[tcl::mathfunc::max {*}$macros] - $mean}]]
    }
    return $text
}
