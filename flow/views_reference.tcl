set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]/timing
file mkdir $work

# every corner at once
# The port budgets count from one register's clock pin, the one nearest the mean arrival at all
# corners together, so this session loads them all. No view is written from it.
define_corners ss tt ff
foreach corner {ss tt ff} {
    set process [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
        }
    }
    foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$cell.lib
    }
}

read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/$design/final/$design.odb"}]
foreach corner {ss tt ff} {
    read_spef -corner $corner $views/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set channel [open $work/reference.txt w]
foreach clock {clk pclk} {
    set edge [at_mean_arrival $clock]
    set at [lsearch -exact $edge -reference_pin]
    if {$at < 0} { error "views_reference: no reference pin for $clock" }
    set pin [get_full_name [lindex $edge $at+1]]
    puts $channel "$clock $pin"
    puts "views_reference: $clock counts from $pin"
}
close $channel
