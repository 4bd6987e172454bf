Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 adds the 1.2 GHz grade: release 1.1's RTL implemented afresh from synthesis to GDS at a core period of 833 ps (``make GRADE=1200``, settings in ``flow/grade_1200.mk``), in release 1.1's outline, pins and macro places. Releases 1.0 and 1.1 build as before.

The run
-------

``make signoff`` on a clean checkout of commit 3d98a42 with an empty build folder took 58 minutes. It rebuilt release 1.0, applied release 1.1's change, built the grade beside it, and ran the three configurations side by side:

    SIGNOFF PASS hj_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hj_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's run was killed by the machine's out-of-memory killer after its equivalence check (exit 137), because release 1.1's run with the release bars (below) had been started beside the three. The own checks then passed on release 1.1's and on the grade's layout (``checks: all passed`` for each: floorplan and scan targets, equivalence of the layout's netlist with its RTL, scan shift through the 16 chains, the four-state reset check, SLVT share, GDS layers and grid tracks, clock tree slew at every pin at SS, TT and FF), the views of both were written and read back, and the grade's abstract compared equal to release 1.1's::

    check_lef_compare: 485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins

The comparison of release 1.0's abstract with release 1.1's failed for want of release 1.0's views, which ``make signoff`` does not build; commit 60397e0 drops it, since it was a one-off of release 1.1 (run record Release 1.1: release bars, views read back and abstracts compared). The grade's configuration was then run alone on the same build with the release bars::

    PASS  frozen       4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS hj_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record row was written by a whole run with ``--record`` on the same layout, built by the flow of commit 2ffb893 (run record First placement of the 1.2 GHz grade); the clean build's grade DEF equals that layout byte for byte, as release 1.0's equals the one of release 1.1's run. Release 1.1's configuration with the release bars, on the clean build of commit bfcaefc (the same layouts)::

    SIGNOFF PASS hj_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Three earlier clean runs did not finish. That of commit c3bbd13 gave SIGNOFF PASS on all three configurations in one run and passed both sets of own checks, but stopped at the grade's views: their extraction read the DEF against the kit's nine-metal LEF, which refuses the clock rule (``ODB-0421``), and the extraction now takes the seven-metal LEF for the grade, as sign-off does. That of commit 5b7c90f lost the grade's flow at its start: the grade's flow and release 1.1's synthesis, started side by side, each wrote the patched copy of the sources, and one removed a file that the other read; ``make signoff`` now writes the copy once before them. That of commit bfcaefc lost the grade's flow in the same way on the stack's input sums (``mv: cannot stat 'build/platform/inputs.sha256.new'``), and each shell now writes its sums to a file of its own. ``make signoff`` on a clean checkout of the release commit, 60397e0, then ran uninterrupted in 54 minutes, with no other run beside it::

    SIGNOFF PASS hj_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hj_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hj_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``checks: all passed`` on release 1.1's and the grade's layouts, the views of both written and read back, the grade's abstract equal to release 1.1's, and the grade's reports as above. Its three final DEFs equal those of the run of 3d98a42 byte for byte.

Port margins and the crossings' bound
-------------------------------------

The review of the grade's plan (design review, row G1) asks for the slice's own margin on the tuple and match ports: the largest input or output delay at which each still closes. ``make GRADE=1200 report-port-margins`` reads them from the timer on the final layout with the flow's extraction, which reads about 7% more capacitance than sign-off's, so they err low:

============ ========= ============ ============ ============ =====================================================
Ports        Budget    Slack, SS    Margin, SS   Margin, FF   Worst path at SS
============ ========= ============ ============ ============ =====================================================
tuple in     542 ps    +18.8 ps     560.8 ps     672.0 ps     ``s_tuple_tdata[31]`` to ``u_ingress.tuple_data[31]``
tuple out    542 ps    +108.0 ps    650.0 ps     725.2 ps     ``u_ingress.s_tuple_tready`` to ``s_tuple_tready``
match in     373 ps    +116.8 ps    489.8 ps     634.1 ps     ``m_match_tready`` to ``u_egress.u_skid_gate``
match out    373 ps    +176.4 ps    549.4 ps     675.1 ps     ``u_egress.m_match_tvalid`` to ``m_match_tvalid``
============ ========= ============ ============ ============ =====================================================

The tuple inputs are the grade's worst paths; the skid gate's enable, 248.6 ps behind ``s_tuple_tvalid`` in the released layout, is no longer the worst of them. Release 1.1's layout, read the same way at its own budgets, closes its tuple inputs up to 662.4 ps and its match inputs up to 590.3 ps at SS.

Sign-off's effective SDC of the grade's func mode holds the crossings' bound of one core period (design review, row G2)::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk}]\
        -to [get_clocks {pclk}] 0.833000
    set_max_delay -ignore_clock_latency\
        -from [get_clocks {pclk}]\
        -to [get_clocks {clk}] 0.833000
    set_max_delay -ignore_clock_latency\
        -from [get_ports {rst_n}] 0.833000

and the limit ``set_max_transition -clock_path 0.060000`` on both clocks.

Release 1.1 against the grade
-----------------------------

================================== ======================== ========================
Figure                             Release 1.1              1.2 GHz grade
================================== ======================== ========================
Core period                        938 ps                   833 ps
Setup slack, func, SS, TT, FF      +48.4, +122.4, +160.3 ps +20.9, +95.2, +131.2 ps
Hold slack, SS, TT, FF             +33.4, +20.1, +12.5 ps   +31.7, +19.1, +12.6 ps
Setup slack, shift, SS             +7.21 ns                 +7.22 ns
Static drop, VDD                   2.23%                    2.51%
Static drop, VSS                   2.44%                    2.67%
Power at the workload, TT          139.26 mW                156.52 mW
Of it in the macros                129.23 mW                144.95 mW
SLVT share                         1.3%                     1.2% (221 cells)
Cells, synthesized (sign-off)      13,521                   13,567
Cells, placed                      17,487                   17,820
Cell area                          2,826.7 um2              2,873.6 um2
Wire length                        248,550 um               243,510 um
``clk`` insertion, SS, TT, FF      231.2, 170.0, 135.6 ps   277.1, 206.9, 166.9 ps
``clk`` skew, SS, TT, FF           21.8, 12.5, 12.5 ps      22.8, 15.6, 12.6 ps
``pclk`` insertion, SS             117.3 ps                 118.0 ps
Worst clock-tree slew, SS, TT, FF  59.4, 50.7, 47.5 ps      57.5, 39.8, 31.1 ps
Clock-tree slew limit              none set                 60 ps on every clock path
``scan_en`` settling before clk, SS 1,089.9 ps              1,043.4 ps
================================== ======================== ========================

Insertion and skew are the own clock tree check's, over the 3,769 flops and 24 macros of ``clk`` (mean rising arrival and its spread, flow extraction). Setup, hold, drop, power and cells are sign-off's.

The grade's ``clk`` tree is about 46 ps longer at SS than release 1.1's, with the same skew; its cause was not analysed. Setup at SS is set by the tuple inputs (+20.9 ps in sign-off) and the descriptor banks' read into the chain banks' enables (run record First placement of the 1.2 GHz grade).

Where the SLVT cells went
-------------------------

``make GRADE=1200 report-slvt`` takes each SLVT cell's worst path at SS. No SLVT cell lies on a path with less than 25 ps of slack on the final layout, and 194 of the 221 lie on paths of 50 ps or more. By the unit of the path's endpoint: the control unit 82 (worst +25.3 ps), the descriptor banks' address and data 57, the packer 25, the overflow stores 14, the relinker 11, the chain banks and the chain pointer store 13, the append unit 9, the ingress 6, the probe unit 1, the bucket banks 2 and the register file 1.

Weaknesses and what was not run
-------------------------------

- The locked testbench measures the CMD_BUSY tail only at release 1.1's rates, so the grade's runs neither print nor bound it (pending list, ``cmd_busy_tail_1200``).
- Sign-off holds the rule's nets to the default spacing, not to the double spacing (run record Clock rule of the 1.2 GHz grade).
- The drop of 2.67% on VSS is within 3% but above the 2.5% that release 1.1 gives the block in the integration notes.
- ``scan_en`` needs 1,043.4 ps to settle at SS, more than the 833 ps period.
- Not run: extra DRC draws (``--seed``) on the grade, and a comparison of the grade's Liberty models with release 1.1's.
