Whole sign-off of release 1.0
=============================

Release 1.0 was built from a clean checkout of commit adc0ff8 with an empty build folder. ``make signoff`` rebuilt every stage to the GDS, ran the whole ``signoff run``, the project's own checks and ``make views``, in 18.6 minutes. ``signoff run signoff/hj_slice.toml --release`` then ran on the same build, in 8.1 minutes. Both gave SIGNOFF PASS, the first with every figure within the record of runs/signoff.csv::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hj_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run printed the same verdict and figures. The checks that do not apply are the frozen tables (there is no ECO against a frozen database), antennas (the kit has no antenna rules), rebuilt views (no view is committed), levels (the block is flat) and faults (none is listed).

The project's own checks passed on the same layout::

    check_floorplan: all rules hold
    equiv build/hj_slice/final/hj_slice.def: exit 0, Verdict: EQUIVALENT
    check_scan: 16 chains shifted, 5360 bits compared, 0 differ
    check_xprop: 0 of 5 outputs unknown after the resets
    check_slvt: SLVT 1.3% of 17471 cells, within the 32% limit (macros, taps and fill left out)
    check_gds_layers: hj_slice has no shape on V7, M8, V8, M9, V9
    check_grid_tracks: the grid keeps within 30.0% of the M7 tracks
    checks: all passed

The grid track check gave the use of M5 to M7 by the grid and by signal wires, inside the core:

===== ========== ======== ====== =========== ====== ========== ========
Layer Direction  Pitch    Tracks Grid tracks Grid   Signal     Signal
===== ========== ======== ====== =========== ====== ========== ========
M5    vertical   0.048 um 4,450  738         16.5%  39,512 um  5.8%
M6    horizontal 0.064 um 2,384  852         34.5%  71,705 um  14.1%
M7    vertical   0.064 um 3,337  830         24.9%  15,442 um  3.0%
===== ========== ======== ====== =========== ====== ========== ========

The grid takes 24.9% of the M7 tracks, against the chip power plan's 30%.

``make views`` wrote the 17 views and the manifest, which names commit adc0ff8 for the database, and ``make views-readback`` read them back (run record Hand-off views read back).

The layout is the one of the run record Whole sign-off of the null-beat packer, built again: the router, the ECO stage and sign-off gave the same figures to the last digit. The worst setup path is the tuple port, ``s_tuple_tvalid`` into the enable of the ingress skid's clock gate, and the worst hold path lies inside the ingress skid at FF.

================================ ==================== ====================
Figure                           Limit                Release 1.0
================================ ==================== ====================
Setup slack, func SS             0                    +49.4 ps
Hold slack, SS and FF            0                    +33.3 ps, +12.5 ps
Setup slack, shift SS            0                    +7.21 ns
Clock skew, slew at TT           60 ps slew           19.8 ps, 33.0 ps
Port skew, clk                   46.9 ps              7.4 ps
Static drop, VDD and VSS         3%                   2.23%, 2.44%
Power at the workload            none                 139.3 mW
Synthesized, placed cells        51,000 synthesized   13,673, 17,471
Die                              35,000 um2           34,180 um2
Coverage, lines and branches     90%                  100%, 100%
Mutants, all and control         26 of 30, 14 of 20   28 of 30, 20 of 20
Probe latency, workload, blocks  10 cycles            8, 10 (45 beyond 24)
================================ ==================== ====================

Sign-off's DRC runs the deck on a draw of 71 of the die's 352 windows. Five more draws on the release build, ``signoff run --only drc --seed N`` for N from 2 to 6, passed as well, each on 71 windows, with 91,223 to 103,256 markers in the 13 rules that stock blocks break too. Sign-off does not say which windows a draw takes, so the share of the die that the six draws checked together is not known; six independent draws of 71 windows would cover about three quarters of the die on average.

What sign-off left out or estimated: the deck ran on 71 of the die's 352 windows, the macros are black boxes taken as their LEF pins in DRC and LVS, ASAP7 has no LVS deck (the GDS's metal and vias were traced to the cells' pins), the macros' timing views are typical only, and their power is Liberty's with the figures of the specification on top, so power and drop are estimates. The two misses of the probe limits beyond entry 24 and for blocks of 9 to 24 entries stand on the pending list under the project's own keys, which the verdict does not judge.
