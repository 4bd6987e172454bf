set design hj_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set stack build/platform
# The build folder is the released design's unless the Makefile names a speed grade's.
set build [expr {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne "" ? $::env(FLOW_BUILD) : "build/$design"}]
if {[info exists start_stage]} { set start_db $build/$start_stage/$design.odb }

# libraries at the slow and fast corners
# The macros have one typical view, read again for the fast corner (STA-1140 warns of that).
set macro_cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
define_corners ss ff
set libraries {}
foreach {corner process} {ss SS ff FF} {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            dict lappend libraries $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
        }
    }
    foreach cell $macro_cells {
        dict lappend libraries $corner $platform/lib/NLDM/$cell.lib
    }
    foreach file [dict get $libraries $corner] {
        read_liberty -corner $corner $file
    }
}

# design
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_lef $stack/asap7_tech_m7.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach cell $macro_cells {
        read_lef $platform/lef/$cell.lef
    }
    if {[info exists start_def]} {
        read_def $start_def
    } else {
        read_verilog $build/synth/$design.v
        link_design $design
    }
}

# constraints by mode, each timed at both corners
# The corners ss and ff time func. Shift gets scenes of its own, so that repair sees the hold of
# the scan paths, which func leaves untimed at the ports.
proc read_constraints {} {
    global design
    read_sdc -mode func constraints/$design.func.sdc
    read_sdc -mode shift constraints/$design.shift.sdc
}
read_constraints
define_scene shift_ss -mode shift -liberty [dict get $libraries ss]
define_scene shift_ff -mode shift -liberty [dict get $libraries ff]

# Repair leaves a net under case analysis as it is, and scan_en is held in both modes. The case is
# lifted while the design is repaired, so that the tree of scan_en keeps to the slew limits too.
proc repair_design_with_scan {args} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    repair_design {*}$args
    read_constraints
}
source $stack/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL}

# Clock wires are estimated as M5, where the tree is routed, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
