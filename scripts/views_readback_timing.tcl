foreach name {VIEWS_CORNER VIEWS_MODE VIEWS_SIDE} {
    if {![info exists ::env($name)]} { error "views_readback_timing: env($name) is not set" }
}
set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/$design/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "build/views-work"}]/readback
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set process [string toupper $corner]
source scripts/views_port_figures.tcl

# The macros' Liberty, in ns, comes after a library in ps, which sets the time unit.
proc read_macros {} {
    foreach cell {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        read_liberty $::platform/lib/NLDM/$cell.lib
    }
}

switch $::env(VIEWS_SIDE) {
    netlist {
        # the final netlist and its parasitics, with the integration SDC as it stands
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
            }
        }
        read_macros
        read_verilog $views/$design.v
        link_design $design
        read_spef $views/${design}_$corner.spef
        report_parasitic_annotation > $work/annotation_${corner}_$mode.txt
        read_sdc $views/$design.$mode.sdc
        report_checks -path_delay max -group_path_count 3 -digits 1 > $work/netlist_${corner}_$mode.txt
        report_checks -path_delay min -group_path_count 3 -digits 1 >> $work/netlist_${corner}_$mode.txt
        set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
        puts [format "views_readback: netlist %s %s, setup %s ps, hold %s ps, register to register setup %s ps, hold %s ps" \
                  $corner $mode [worst_path max] [worst_path min] [worst_path max {*}$registers] [worst_path min {*}$registers]]
    }
    model {
        # the Liberty model as the only cell of a wrapper, under the same constraints as the block
        read_liberty $views/${design}_${corner}_$mode.lib
        read_macros
        read_verilog $work/wrapper.v
        link_design ${design}_wrapper
        read_sdc $work/$design.$mode.ports.sdc
        write_port_figures $work/model_${corner}_$mode.tsv
        puts [format "views_readback: model %s %s, setup %s ps, hold %s ps" $corner $mode [worst_path max] [worst_path min]]
    }
    default { error "views_readback_timing: no side $::env(VIEWS_SIDE)" }
}
