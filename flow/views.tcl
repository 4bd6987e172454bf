set design hj_slice
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]
file mkdir $views $work

read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/$design/final/$design.odb"}]
set block [ord::get_db_block]

# abstract, finished by scripts/views_lef.py
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# netlists
# Taps and fill have no function and no Liberty cell, so the netlist for timing and equivalence
# leaves them out. The one for LVS keeps every cell and its supplies.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/$design.lvs.v
puts "views: netlists without [join $physical {, }]"
