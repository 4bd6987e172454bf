foreach name {EXTRACT_DEF EXTRACT_SPEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "views_extract: env($name) is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# The router's own extraction reads 7% more capacitance than sign-off's on this layout, so the
# parasitics come from OpenROAD, on the layout as sign-off reads it: with the kit's technology LEF,
# or with the one that EXTRACT_TECH_LEF names where sign-off is given another (a grade whose clock
# rule only the seven-metal LEF takes).
if {[info exists ::env(EXTRACT_TECH_LEF)] && $::env(EXTRACT_TECH_LEF) ne ""} {
    read_lef $::env(EXTRACT_TECH_LEF)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
}
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(EXTRACT_DEF)

# The rules give no via resistance. The cuts take those of setRC.tcl, in kilohms there.
set channel [open build/platform/setRC.tcl]
set text [read $channel]
close $channel
set cuts {}
foreach {- layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    lappend cuts [format "%s %.1f" $layer [expr {$kilohms * 1000}]]
}
if {![llength $cuts]} { error "views_extract: setRC.tcl gives no via resistance" }

# ASAP7 has one rule set, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach path $::env(EXTRACT_SPEFS) {
    write_spef $path
}
puts "views_extract: [llength $::env(EXTRACT_SPEFS)] files, cuts in ohms [join $cuts {, }]"
