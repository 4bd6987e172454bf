Whole sign-off of the null-beat packer
======================================

The packer now sends a probe's first records as soon as they are compared and closes a probe whose last result adds no record with a null beat. ``make signoff`` ran from a clean checkout of commit 7f5dda1, the first commit with that RTL and the testbench that checks it, with an empty build folder, in 15 minutes. The router left one V4 cut spacing violation on net ``_05030_``; the ECO stage, now run on every build, routed the 29 nets of its repairs and that net again and left none. Every check passed but the record::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 407 s
    PASS  drc          3 of 3 items passed, 482 s
    PASS  ir           2 of 2 items passed, 484 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN hj_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout: 16 chains shifted (5,360 bits compared, none differing), no control output unknown after the resets, 1.3% SLVT, no shape on V7 to V9, 24.9% of the M7 tracks in the grid, and every clock tree pin within its slew limit.

The worst setup path is the tuple port, ``s_tuple_tvalid`` into the enable of the ingress skid's clock gate, at +49.4 ps, followed by ``s_tuple_tdata`` into ``u_ingress.tuple_data`` at +61 ps. The worst hold path is inside the ingress skid at FF, +12.5 ps. Register-to-register paths in the core are not among the worst.

================================ ==================== ====================
Figure                           Feed-row grid        Null-beat packer
                                 (51d164c)            (7f5dda1)
================================ ==================== ====================
Setup slack, func SS             +42.8 ps             +49.4 ps
Hold slack, FF                   +9.4 ps              +12.5 ps
Clock skew, clock slew at TT     16.4 ps, 38.5 ps     19.8 ps, 33.0 ps
Static drop, worst rail          2.38%                2.44%
Power at the workload            139.1 mW             139.3 mW
Synthesized, placed cells        13,418, 17,885       13,673, 17,471
Block latency, first 24 entries  listed miss beyond   10 cycles (45 beyond)
Mutants caught, all / control    28 of 30, 20 of 20   28 of 30, 20 of 20
================================ ==================== ====================

Both mutants that survive were shown by simulation to change nothing at the ports: the inverted version bit reaches only the tags of overflow entries, which nothing reads, and the stuck descriptor read enable, which the mutant check starts at one, only adds reads whose data nothing uses. The record is written by the next run, with ``--record``.
