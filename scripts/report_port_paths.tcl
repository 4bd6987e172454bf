# Paths of one input port at one corner, for the hand-off's path notes: the worst setup and hold
# path from the port, and, for every buffer that hold repair put on the port's net (cells named
# hold*), the endpoints whose hold needs it. Reads the final DEF, parasitics of the corner and the
# project's SDC; one corner a session.
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_PORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report_port_paths: env($name) is not set" }
}
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC} {
    if {![file readable $::env($name)]} { error "report_port_paths: cannot read $::env($name)" }
}
set corner $::env(PATHS_CORNER)
if {$corner ni {SS TT FF}} { error "report_port_paths: corner $corner is none of SS, TT and FF" }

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
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
suppress_message STA 1010

set port [get_ports $::env(PATHS_PORT)]
if {[llength $port] != 1} { error "report_port_paths: no single port $::env(PATHS_PORT)" }
set name [get_full_name $port]
puts "report_port_paths: $corner port $name, layout $::env(PATHS_DEF), parasitics $::env(PATHS_SPEF)"

foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { error "report_port_paths: no $kind path from $name at $corner" }
    set path [lindex $paths 0]
    puts [format "report_port_paths: %s worst %s from %s to %s, slack %.1f ps" $corner $kind $name \
              [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack]}]]
    report_checks -from $port -path_delay $delay -fields {fanout capacitance slew} -digits 4
}

# the hold buffers on the port's net, walked from the port through buffers named hold*
set frontier [get_nets $name]
set seen {}
set holds {}
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set inst_name [get_full_name $inst]
            if {[lsearch -exact $seen $inst_name] >= 0} continue
            lappend seen $inst_name
            set cell [get_property $inst ref_name]
            if {![string match BUF* $cell] && ![string match HB* $cell]} continue
            if {[string match hold* $inst_name]} { lappend holds $inst_name }
            foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                lappend next [get_nets -of_objects $out]
            }
        }
    }
    set frontier $next
}
puts "report_port_paths: $corner hold buffers on the net of $name: [llength $holds] ([join $holds {, }])"
foreach inst $holds {
    set paths [find_timing_paths -through [get_pins $inst/Y] -path_delay min -group_path_count 3 -endpoint_path_count 1]
    foreach path $paths {
        puts [format "report_port_paths: %s through %s: hold endpoint %s, slack %.1f ps" $corner $inst \
                  [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack]}]]
    }
}
if {[llength $holds] > 0} {
    report_checks -through [get_pins [lindex $holds end]/Y] -path_delay min -fields {fanout capacitance slew} -digits 4
}
puts "report_port_paths: $corner done"
