set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]
set netlist [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$views/$design.lvs.v"}]

# the netlist for LVS, linked against the cells' LEF alone
read_lef build/platform/asap7_tech_m7.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set types {}
set unsupplied 0
foreach inst [$block getInsts] {
    dict incr types [[$inst getMaster] getType]
    foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$use eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr unsupplied }
    }
}
set counts [lmap {type count} $types { list $type $count }]
puts "views_readback_lvs: [llength [$block getInsts]] instances ([join [lsort -index 1 -integer -decreasing $counts] {, }]), $unsupplied supply pins not on VDD or VSS"
foreach port {VDD VSS} {
    if {[$block findBTerm $port] eq "NULL"} { puts "views_readback_lvs: no port $port"; incr unsupplied }
}
if {$unsupplied} { exit 1 }
