foreach name {SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_SDC SCAN_ENABLE_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_scan_enable: env($name) is not set" }
}
foreach name {SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_SDC} {
    if {![file readable $::env($name)]} { error "report_scan_enable: cannot read $::env($name)" }
}
set corner $::env(SCAN_ENABLE_CORNER)
set driver BUFx4_ASAP7_75t_L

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
read_def $::env(SCAN_ENABLE_DEF)
set block [ord::get_db_block]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "report_scan_enable: the layout has no connected port scan_en" }

# The tree of scan_en is followed through buffers and inverters to its loads. Every scan enable of a
# scan flop and test enable of a clock gate must be among them, each behind an even number of
# inverters, and anything else it reaches is listed. Pins are taken as the timer's objects, since
# names with escaped brackets do not survive a round trip.
set targets {}
set inverted 0
set others {}
set pending [list [get_nets [[$port getNet] getName]] 0]
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(SDFH|ICG)} $master] && $name eq "SE"} {
            lappend targets $pin
            if {$inversions % 2} { incr inverted }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set step [string match INV* $master]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next]} { lappend pending $next [expr {$inversions + $step}] }
            }
        } else {
            lappend others "[get_full_name $pin] ($master)"
        }
    }
}
# Spare flops (spare_*) are in no chain and have SE tied low. They alone are left out of the enables.
set enables {}
set spares 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] \
                 -filter "lib_pin_name == SE"] {
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spares
    } else {
        lappend enables $pin
    }
}
set gates 0
set reached {}
foreach pin $targets {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { incr gates }
    dict set reached [get_full_name $pin] 1
}
puts [format "report_scan_enable: scan_en reaches %d enables (%d of scan flops, %d of clock gates) through %d nets" \
          [llength $targets] [expr {[llength $targets] - $gates}] $gates [dict size $seen]]
foreach load $others { puts "report_scan_enable: scan_en also reaches $load" }
if {$spares} { puts "report_scan_enable: $spares spare flops left out (spare_*: in no chain, SE tied low)" }
set unreached 0
foreach pin $enables {
    if {![dict exists $reached [get_full_name $pin]]} { incr unreached }
}
if {![llength $targets] || $unreached || $inverted} {
    puts "FAIL $unreached of [llength $enables] scan and test enables are not driven from scan_en, $inverted are inverted"
    exit 1
}

# The mode's constant on scan_en is lifted, and the port is given the sign-off driver with an ideal
# input edge and no input delay, so that arrivals count from its change at the port.
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
read_spef $::env(SCAN_ENABLE_SPEF)
unset_case_analysis [get_ports scan_en]
set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [get_ports scan_en]
foreach clock {clk pclk} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        puts "FAIL clock $clock is ideal"
        exit 1
    }
}
puts "report_scan_enable: corner $corner, layout $::env(SCAN_ENABLE_DEF), parasitics $::env(SCAN_ENABLE_SPEF)"
puts "report_scan_enable: scan_en driven by $driver from a 0 ps edge with no input delay, clocks propagated, SDC derates"

# arrival and slew at the enables
set_input_delay 0 -clock clk [get_ports scan_en]
set latest {-1 "" ""}
set slowest {-1 "" ""}
foreach pin $targets {
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slew [get_property $pin slew_max_$edge]
        if {$arrival > [lindex $latest 0]} { set latest [list $arrival $edge [get_full_name $pin]] }
        if {$slew > [lindex $slowest 0]} { set slowest [list $slew $edge [get_full_name $pin]] }
    }
}
set port_slew [expr {max([get_property [get_ports scan_en] slew_max_rise], [get_property [get_ports scan_en] slew_max_fall])}]
puts [format "report_scan_enable: slew at the port %.1f ps" $port_slew]
puts [format "report_scan_enable: latest arrival %.1f ps (%s) at %s" {*}$latest]
puts [format "report_scan_enable: worst slew %.1f ps (%s) at %s" {*}$slowest]

# Per clock, the time from a change at the port to the next edge at the port: arrival at the
# enable plus its setup time, less the clock's arrival at the cell. The clock's uncertainty is
# left out.
set wanted {}
foreach pin $targets { dict set wanted [get_full_name $pin] 1 }
set timed 0
foreach clock {clk pclk} {
    unset_input_delay [get_ports scan_en]
    set_input_delay 0 -clock $clock [get_ports scan_en]
    set worst {}
    set count 0
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay max \
                     -group_path_count [llength $targets] -endpoint_path_count 1] {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
        if {![dict exists $wanted [get_full_name [$end pin]]]} continue
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        set setup [expr {[$end margin] * 1e12}]
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set settle [expr {$arrival + $setup - $latency}]
        incr count
        if {![llength $worst] || $settle > [lindex $worst 0]} {
            set worst [list $settle [get_full_name [$end pin]] [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] \
                           $arrival $setup $latency]
        }
    }
    incr timed $count
    if {!$count} {
        puts "FAIL no enable is timed against $clock"
        exit 1
    }
    puts [format "report_scan_enable: %s %d enables, settle %.1f ps at %s (%s), arrival %.1f, setup %.1f, clock %.1f ps" \
              $clock $count {*}$worst]
}
if {$timed != [llength $targets]} {
    puts "FAIL [expr {[llength $targets] - $timed}] of [llength $targets] enables are timed against neither clock"
    exit 1
}
puts "report_scan_enable: $corner done"
