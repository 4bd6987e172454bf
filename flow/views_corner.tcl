set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]

foreach name {VIEWS_CORNER VIEWS_MODE} {
    if {![info exists ::env($name)]} { error "views: env($name) is not set" }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {ss tt ff}} { error "views: no corner $corner" }

# libraries of this corner alone
# With several corners loaded, a model takes the slow clock-to-output at every corner. The macros
# have a typical view only, which stands in at each corner.
set process [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
}
foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$cell.lib
}

read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/$design/final/$design.odb"}]
read_spef $views/${design}_$corner.spef
