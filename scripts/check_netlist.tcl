foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_netlist: env($name) is not set" }
}
if {![file readable $::env(NETLIST_DEF)]} { error "check_netlist: cannot read $::env(NETLIST_DEF)" }
set dropped [expr {[info exists ::env(NETLIST_DROP)] ? $::env(NETLIST_DROP) : ""}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(NETLIST_DEF)

# taps, fill and decaps have no function and no Liberty cell
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# Dropped outputs become plain wires of the top. The timer's network keeps its ports once the
# DEF is read, so this is done on the written text.
if {[llength $dropped]} {
    set channel [open $::env(NETLIST_OUT)]
    set text [read $channel]
    close $channel
    if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> list]} { error "check_netlist: no module header" }
    lassign $list first last
    set ports [lmap port [split [string range $text $first $last] ,] { string trim $port }]
    foreach port $dropped {
        if {$port ni $ports} { error "check_netlist: the netlist has no port $port" }
    }
    set kept [lmap port $ports { if {$port in $dropped} continue; set port }]
    set text [string replace $text $first $last [join $kept ",\n    "]]
    foreach port $dropped {
        set pattern [format {^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+%s;} $port]
        if {![regsub -line $pattern $text "\\1wire\\2 $port;" text]} { error "check_netlist: $port is not an output" }
    }
    set channel [open $::env(NETLIST_OUT) w]
    puts -nonewline $channel $text
    close $channel
}
puts "check_netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical cell types left out"
