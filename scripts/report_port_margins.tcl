foreach name {MARGIN_DEF MARGIN_SPEF MARGIN_SDC MARGIN_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_port_margins: env($name) is not set" }
}
foreach name {MARGIN_DEF MARGIN_SPEF MARGIN_SDC} {
    if {![file readable $::env($name)]} { error "report_port_margins: cannot read $::env($name)" }
}
set corner $::env(MARGIN_CORNER)
if {$corner ni {SS TT FF}} { error "report_port_margins: corner $corner is none of SS, TT and FF" }

# one corner a session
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
read_def $::env(MARGIN_DEF)

# bounds are recorded as the SDC is read, since the timer has no command that lists them. the
# timer parses the text of each calling frame as a list, which {*} would break
set bounds {}
rename ::set_max_delay ::report_port_margins_set_max_delay
proc ::set_max_delay {args} {
    lappend ::bounds $args
    uplevel 1 [linsert $args 0 ::report_port_margins_set_max_delay]
}

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
read_spef $::env(MARGIN_SPEF)

# clk and pclk are asynchronous
suppress_message STA 1010

puts "report_port_margins: $corner layout $::env(MARGIN_DEF), parasitics $::env(MARGIN_SPEF), SDC $::env(MARGIN_SDC)"
puts [format "report_port_margins: %s clk period %.1f ps, pclk period %.1f ps, port delays from each clock's mean arrival" \
          $corner [get_property [get_clocks clk] period] [get_property [get_clocks pclk] period]]

# crossings
set crossing {}
foreach call $bounds {
    set from [lsearch -exact $call -from]
    set to [lsearch -exact $call -to]
    if {$from < 0 || $to < 0} continue
    set value ""
    foreach word $call {
        if {[string is double -strict $word]} {
            set value $word
            break
        }
    }
    if {$value eq ""} { error "report_port_margins: no delay in set_max_delay $call" }
    set sources [lmap object [lindex $call $from+1] { get_name $object }]
    set targets [lmap object [lindex $call $to+1] { get_name $object }]
    if {[llength [get_clocks -quiet $sources]] && [llength [get_clocks -quiet $targets]]} {
        dict set crossing "$sources to $targets" $value
    }
}
foreach direction {"clk to pclk" "pclk to clk"} {
    if {![dict exists $crossing $direction]} {
        puts "FAIL the SDC sets no set_max_delay from $direction"
        exit 1
    }
}
set values [lsort -unique -real [dict values $crossing]]
if {[llength $values] == 1} {
    puts [format "report_port_margins: %s crossings bounded by %.1f ps (clk to pclk and pclk to clk)" $corner $values]
} else {
    puts [format "report_port_margins: %s crossings bounded by %.1f ps clk to pclk and %.1f ps pclk to clk" $corner \
              [dict get $crossing "clk to pclk"] [dict get $crossing "pclk to clk"]]
}

# worst path of a group
# the delay set on the ports is the external delay in the timer's report of the worst path, where
# an output delay shows as a step down from the capturing edge; the slack is read from the same report
proc group_margin {group direction patterns} {
    global corner
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} { error "report_port_margins: $group has no port $pattern" }
    }
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay max -sort_by_slack -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $ports -path_delay max -sort_by_slack -group_path_count 1]
    }
    if {![llength $ends]} { error "report_port_margins: $group has no timed path" }
    # next report frees these paths
    set end [lindex $ends 0]
    set edge [expr {[$end end_transition] eq "^" ? "-rise_to" : "-fall_to"}]
    set endpoint [$end pin]
    set sources [expr {$direction eq "input" ? [list -from $ports] : {}}]
    with_output_to_variable text [list report_checks {*}$sources $edge $endpoint -path_delay max -format full -digits 3]
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]} { error "report_port_margins: $group, no startpoint in\n$text" }
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(\[v^\]\\s+)?$direction external delay\\s*\$" $text -> step]} {
        error "report_port_margins: $group, no $direction external delay in\n$text"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "report_port_margins: $group, no slack in\n$text"
    }
    set delay [expr {$direction eq "input" ? $step : -$step}]
    puts [format "report_port_margins: %s %s budget %.1f ps, worst slack %.1f ps, margin %.1f ps, %s -> %s" \
              $corner $group $delay $slack [expr {$delay + $slack}] $start [get_full_name $endpoint]]
    return $slack
}

# port groups
set groups {
    tuple_in  input  {s_tuple_tvalid s_tuple_tdata[*] s_tuple_tuser}
    tuple_out output {s_tuple_tready}
    match_in  input  {m_match_tready}
    match_out output {m_match_tvalid m_match_tdata[*] m_match_tkeep[*] m_match_tlast}
    apb_in    input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
    apb_out   output {apb_prdata[*] apb_pready apb_pslverr}
}
set worst {}
foreach {group direction patterns} $groups {
    set slack [group_margin $group $direction $patterns]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $group] }
}
puts [format "report_port_margins: %s done, %d groups, worst slack %.1f ps at %s" $corner [expr {[llength $groups] / 3}] {*}$worst]
