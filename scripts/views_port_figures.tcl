# worst late and early path of each port: its input delay, the arrival at the path's end and the slack
proc write_port_figures {path} {
    set channel [open $path w]
    puts $channel [join {port direction delay clock start end slack} \t]
    set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clocks} { lappend ports [list [get_full_name $port] input -from $port] }
    }
    foreach port [all_outputs] { lappend ports [list [get_full_name $port] output -to $port] }
    foreach entry [lsort -index 0 $ports] {
        lassign $entry name direction option port
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths $option $port -path_delay $delay] {
                set slack [get_property $end slack]
                if {![string is double -strict $slack]} continue
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set points [get_property $end points]
                    set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
                    set clock [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
                    set worst [list $slack $clock [get_property [lindex $points 0] arrival] \
                                   [get_property [lindex $points end] arrival]]
                }
            }
            if {$worst eq ""} {
                puts $channel [join [list $name $direction $delay - - - -] \t]
                continue
            }
            lassign $worst slack clock start end
            puts $channel [join [list $name $direction $delay $clock \
                                     [format %.2f $start] [format %.2f $end] [format %.2f $slack]] \t]
        }
    }
    close $channel
}

proc worst_path {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay {*}$args] {
        set slack [get_property $end slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    expr {$worst eq "" ? "none" : [format %.1f $worst]}
}
