foreach name {SLVT_DEF SLVT_SPEF SLVT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_slvt: env($name) is not set" }
    if {![file readable $::env($name)]} { error "report_slvt: cannot read $::env($name)" }
}
set corner SS
set listing [expr {[info exists ::env(SLVT_OUT)] ? $::env(SLVT_OUT) : ""}]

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
read_def $::env(SLVT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SLVT_SDC)
read_spef $::env(SLVT_SPEF)

# clk and pclk are asynchronous
suppress_message STA 1010

# cells without macros, taps, fill
set counted {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set physical [expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                            || [string match ENDCAP* [$master getType]]}]
        dict set counted [$master getName] [expr {!$physical}]
    }
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $counted [[$inst getMaster] getName]]} { incr cells }
}
if {!$cells} { error "report_slvt: $::env(SLVT_DEF) holds no standard cell" }

# worst path through each cell
set rows {}
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set master [get_property $cell ref_name]
    if {![dict get $counted $master]} continue
    set worst {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [find_timing_paths -through $pin -path_delay max -sort_by_slack -group_path_count 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {![llength $worst] || $slack < [lindex $worst 1]} { set worst [list [$end pin] $slack] }
        }
    }
    if {![llength $worst]} {
        lappend rows [list [get_full_name $cell] $master - untimed -]
        continue
    }
    lassign $worst endpoint slack
    set endpoint_name [get_full_name $endpoint]
    if {[$endpoint is_top_level_port]} {
        set unit ports
    } else {
        set instance [get_full_name [$endpoint instance]]
        set unit [expr {[string first . $instance] >= 0 ? [lindex [split $instance .] 0] : "top"}]
    }
    lappend rows [list [get_full_name $cell] $master $endpoint_name $unit $slack]
}

# each cell and its endpoint
set rows [lsort -index 0 $rows]
puts "report_slvt: $corner layout $::env(SLVT_DEF), parasitics $::env(SLVT_SPEF), SDC $::env(SLVT_SDC)"
foreach row $rows {
    lassign $row name master endpoint unit slack
    if {$unit eq "untimed"} {
        puts [format "  %-28s %-22s no timed path" $name $master]
    } else {
        puts [format "  %-28s %-22s %8.1f  %s" $name $master $slack $endpoint]
    }
}

# by unit and slack band
set bands {0 10 50}
set units {}
foreach row $rows {
    lassign $row name master endpoint unit slack
    dict lappend units $unit $slack
}
set table {}
dict for {unit slacks} $units {
    set counts [lrepeat [expr {[llength $bands] + 1}] 0]
    if {$unit eq "untimed"} {
        lappend table [list $unit [llength $slacks] "" $counts]
        continue
    }
    foreach slack $slacks {
        set band 0
        while {$band < [llength $bands] && $slack >= [lindex $bands $band]} { incr band }
        lset counts $band [expr {[lindex $counts $band] + 1}]
    }
    lappend table [list $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks] $counts]
}
puts "report_slvt: $corner SLVT cells by the unit of the endpoint of their worst setup path"
puts [format "%-16s %6s %12s %8s %8s %8s %8s" unit cells "worst slack" "< 0" "0-10" "10-50" ">= 50"]
foreach entry [lsort -real -index 2 [lsearch -all -inline -not -exact -index 0 $table untimed]] {
    lassign $entry unit count worst counts
    puts [format "%-16s %6d %12.1f %8d %8d %8d %8d" $unit $count $worst {*}$counts]
}
foreach entry [lsearch -all -inline -exact -index 0 $table untimed] {
    puts [format "%-16s %6d %12s" "(no timed path)" [lindex $entry 1] -]
}
puts "slack in ps, by band of the worst path's slack"
puts [format "report_slvt: %s %d SLVT cells of %d, %.1f%% (macros, taps and fill left out)" \
          $corner [llength $rows] $cells [expr {100.0 * [llength $rows] / $cells}]]

# per-cell list
if {$listing ne ""} {
    set channel [open $listing w]
    puts $channel "cell\tmaster\tendpoint\tslack_ps"
    foreach row $rows {
        lassign $row name master endpoint unit slack
        puts $channel [join [list $name $master $endpoint [expr {$slack eq "-" ? "-" : [format %.1f $slack]}]] \t]
    }
    close $channel
    puts "report_slvt: $corner per-cell list in $listing"
}
