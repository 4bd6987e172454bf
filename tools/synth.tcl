# gatesyn tools/synth.tcl NETLIST SDC REPORT_DIR RTL_FILES..
lassign $argv netlist sdc reports
set sources [lrange $argv 3 end]
if {$netlist eq "" || $sdc eq "" || $reports eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl NETLIST SDC REPORT_DIR RTL_FILES.."
}
set platform $::env(FLOW_HOME)/platforms/asap7
set stack build/platform

set_thread_count 8

# libraries at SS, LVT first so that it gives the flops and the units, macros last
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty [list $platform/lib/NLDM/fakeram_256x64.lib \
                  $platform/lib/NLDM/fakeram7_256x32.lib \
                  $platform/lib/NLDM/fakeregfile_128x64.lib]

# DFFHQx4, the other Q-output flops and the set/reset flop have no scan twin. The scan flops,
# latches and clock gates come only from the RTL's own instances. Flops stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL}

# wires of the seven-metal stack
read_lef -tech $stack/asap7_tech_m7.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram_256x64.lef \
              $platform/lef/fakeram7_256x32.lef \
              $platform/lef/fakeregfile_128x64.lef]
source $stack/setRC.tcl

# registers as written, in their own polarity, so that sign-off and equivalence pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top hj_slice $sources
link_design hj_slice

# clock gates are kept even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

file mkdir $reports
synthesize -stages $reports/stages
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
