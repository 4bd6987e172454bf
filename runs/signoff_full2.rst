Whole sign-off of the feed-row grid
===================================

``make signoff`` ran from a clean checkout of commit 51d164c (RTL of fadcddd, ``MATCH_QUEUE_DEPTH`` 14, the feed-row grid) with an empty build folder. The clean build to GDS, the whole ``signoff run`` and the project's own checks took 17 minutes. Every check of sign-off passed but the record, which had no row yet and stood on the pending list, so the verdict was OPEN::

    PASS  slack        36 of 36 items passed, 198 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 436 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN hj_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks all passed: 16 chains shifted with 5,344 bits compared, no control output unknown after the resets, 0.5% SLVT, no shape on V7 to V9, 24.9% of the M7 tracks in the grid, and every clock tree pin within its slew limit in both modes at SS, TT and FF.

================================ ==================
Figure                           Sign-off
================================ ==================
Setup slack, func SS             +42.8 ps
Hold slack, func FF / shift FF   +10.8 ps / +9.4 ps
Clock skew, clock slew at TT     16.4 ps, 38.5 ps
Static drop, worst rail          2.38% (16.6 mV)
Power at the workload            139.1 mW
Placed cells                     17,885
Utilization after routing        53.7%
Die                              217.89 x 156.87 um
================================ ==================

This run was made on the RTL from before records were sent as soon as they are compared, so it is the last layout of that RTL and is not recorded in runs/signoff.csv. Its figures show that the feed-row grid holds at every check of sign-off, which left only the RTL change and the record to do.
