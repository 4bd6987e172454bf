Sign-off of the routed block
============================

The first sign-off run on the final DEF stopped in its reader: the tree builder had given the
clock nets a non-default rule, which the DEF writes for M1 to M7 alone, and sign-off reads the DEF
against the kit's nine-metal LEF, which wants M8 and M9 in every rule. The clock nets now keep
the default rule.

The second run failed hold in shift by 23 ps, from ``scan_in[0]`` to
``u_hash.mask[93]$_DFF_P_/SI``, at 6 of 9,733 endpoints: the flow read only the functional
constraints, where the scan ports are false paths, so no repair had seen them. The flow now reads
both modes, with shift timed at both corners in scenes of its own, and repairs hold in both.

A later netlist passed slack and clocks but failed electrical: six SE pins of
``u_relink.bucket_write_data`` reached 337.5 ps against the 320 ps limit at SS. Repair leaves a
net under case analysis alone, so no stage after placement had judged the scan enable's tree.
Every repair now lifts the case on scan_en, and global route keeps a tenth of the slew limit in
hand.

The last run, on the layout of this commit, passed slack, electrical and clocks::

    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 266 s
    figures: period_ns=0.938 setup_slack_ns=0.058463 hold_slack_ns=0.01087

==================================== ============= ============ ============
Figure                               Flow, SS      Sign-off, SS Sign-off, FF
==================================== ============= ============ ============
Setup slack, func                    +58.2 ps      +58.5 ps     +161.0 ps
Hold slack, func                     +26.9 ps      +25.2 ps     +10.9 ps
Hold slack, shift                    +26.9 ps      +25.2 ps     +10.9 ps
Mean clock latency, clk              213.0 ps      214.6 ps     129.1 ps
Clock skew                                         17.4 ps
Port skew                                          4.9 ps
Clock slew at TT                                   32.1 ps
==================================== ============= ============ ============

The flow's figures are on its own extraction. At FF the flow read +10.6 ps of hold against
sign-off's +10.9 ps. The block has 16,985 cells besides 6,354 taps, 452,313 fillers and the 24
macros, 2,052 of them hold buffers and 300 clock buffers, and 53.7% utilization after routing.
Only slack, electrical and clocks ran; routing, DRC, LVS, power, drop and the rest are unchecked.
