Release 3.0: the compact derivative
===================================

Release 3.0 is commit a6d8457. It ships the compact derivative, release 2.1's function at release 1.1's 1.066 GHz targets on a die of 199.206 x 142.29 um (28,345 um2), chosen from three outlines (run record Floorplan study of the compact derivative), with 44 feed points at a 34.02 um pitch (run record Grid and drop of the compact derivative).

Closure runs
------------

Each layout below was built from synthesis to GDS with ``make GRADE=compact`` and read by a whole run of sign-off in a folder of its own. Every run passed every check but the record, which had no row of the derivative until the run with ``--record``.

========================== ================= ========== ========= ========= ============= ============================
Layout                     Die, um2          Setup, SS  Hold, FF  Power     Drop, VDD/VSS Verdict
========================== ================= ========== ========= ========= ============= ============================
Outline A, 36 um           28,994            +76.9 ps   +10.3 ps  139.05 mW 2.55 / 2.63%  29 passed, record failed
Outline B, 36 um           28,345            +46.6 ps   +12.9 ps  139.57 mW 2.75 / 2.67%  29 passed, record failed
Outline B, 34.02 um        28,345            +41.1 ps   +13.1 ps  139.57 mW 1.98 / 2.21%  29 passed, record failed
The same, ``--record``     28,345            +41.1 ps   +13.1 ps  139.57 mW 1.98 / 2.21%  SIGNOFF PASS (29)
The same, ``--release``    28,345                                                         SIGNOFF PASS (30)
========================== ================= ========== ========= ========= ============= ============================

Outline A is the plan's (run record Floorplan study of the compact derivative, with ``SPARE_FIX_PLACES = 0``, so its floorplan check failed on spare group 06 in a channel). The last three rows are the development build of commit 3b44242, whose final DEF (sha256 ``02b14f60``) the release run below rebuilt byte for byte. Two further draws of sign-off's DRC windows (``--only drc --seed 2`` and ``--seed 3``) passed on it.

The release run
---------------

``make signoff`` ran on a clean checkout of commit a6d8457 with an empty build folder, from 07:17 to 09:03 (106 minutes; CI ran beside it from 08:27 to 08:43). It found 99 GB free before it started, and the build folder held 12 GB at its end. Release 1.0's final DEF (sha256 ``bbf22dc1``) and release 1.1's (``d3d782f1``) came out byte for byte as in releases 2.0 and 2.1, the grade's base (``a5d57ea1``) and change (``0fd82b10``) as in release 2.1, and the derivative's (``02b14f60``) as in the development build.

==================================== ================== ===============================================
Configuration                        Verdict            Figures
==================================== ================== ===============================================
``hj_slice`` (release 1.0)           SIGNOFF PASS (29)  setup +49.4 ps, hold +12.5 ps, 139.25 mW
``hj_slice_eco`` (release 1.1)       SIGNOFF PASS (30)  setup +48.4 ps, hold +12.5 ps, 139.26 mW
``hj_slice_1200`` (release 2.1 base) SIGNOFF PASS (30)  setup +25.2 ps, hold +11.6 ps, 156.49 mW
``hj_slice_1200_eco`` (release 2.1)  SIGNOFF PASS (30)  setup +25.7 ps, hold +11.6 ps, 156.49 mW
``hj_slice_compact`` (release 3.0)   SIGNOFF PASS (30)  setup +41.1 ps, hold +13.1 ps, 139.57 mW,
                                                        drop 1.98% and 2.21%, die 28,345 um2
==================================== ================== ===============================================

Each run passed its record check. The change's sign-off started when the base's had ended and the derivative's when the change's had ended, so at most three runs overlapped; the machine's free memory fell to 9.4 GB at 07:42, when the runs of releases 1.0 and 1.1 and of the base overlapped. The own checks passed on all four layouts (``checks: all passed`` for release 1.1, the base, the change and the derivative): floorplan and scan targets with each level's start (52.5% and, for the derivative, 63.5% against 63%) and the spare rules, equivalence of each layout's netlist with its RTL, scan shift through all 16 chains, the four-state reset check, the SLVT share, GDS layers and grid tracks, and the clock tree at every pin and corner. The floorplan check refused the derivative's layout at 52% (``FAIL utilization at the start is 63.5%, not 52% within 2 points``). The mask table read M1 to M4 and V1 to V3 as re-made by the change and the rest unchanged. The views of the four layouts were built and read back, and each abstract routed in a wrapper with 483 of 483 signal nets and 0 violations. The abstracts of the base and the change equal release 1.1's (``485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins``), and the derivative's keeps release 1.1's pins by edge and order (``by edge (67 west, 291 east, 125 south, 0 north), outline 217.89 BY 156.87 in the reference and 199.206 BY 142.29 in the candidate, same pins, on the same edges in the same order``). The router's check over the whole die gave 0 markers in the router's session on all four layouts, and none that OpenROAD reports at all three cell sizes (run record Router's design rule check over the whole die).

This run is also the whole ``make signoff`` of release 2.1's configurations from a clean checkout that release 2.1 lacked (run record Release 2.1): the same four configurations, on the same layouts, each gave SIGNOFF PASS within its record.

An earlier ``make signoff`` of commit 47b8156, the same code, was started at 06:50 and stopped at 07:17 after the out-of-memory killer had ended release 1.1's sign-off run (exit 137), while CI and two further DRC draws of the derivative ran beside it. It was run again alone.

CI (``bash .ci/run`` with an empty HOME, clean clone of commit a6d8457) passed in 16 minutes: ``ci: every step ran and passed``, the derivative's function checks, the floorplan rules' cases and the router's and the grid report's failing cases among them.

The derivative's reports
------------------------

=============== =========== =============== ===============
Ports, SS       Budget      Release 1.1     Release 3.0
=============== =========== =============== ===============
Tuple inputs    610 ps      662.4 ps        647.7 ps
s_tuple_tready  610 ps      757.9 ps        730.3 ps
m_match_tready  420 ps      590.3 ps        620.1 ps
Match outputs   420 ps      643.7 ps        717.2 ps
APB inputs      2,000 ps    4,201.7 ps      4,164.6 ps
APB outputs     2,000 ps    4,655.2 ps      4,648.2 ps
=============== =========== =============== ===============

The margins are the largest delay outside the block at which each group still closes, from the flow's extraction (``make GRADE=compact report-port-margins``, and the same report on release 1.1's layout). SLVT: 150 cells of 18,220, 0.8%. ``scan_en`` settles at SS in 980.1 ps before ``clk`` (962.6 ps before ``pclk``), against 1,089.9 ps in release 1.1. The clock tree check reads ``clk`` at 248.6 ps of insertion at SS with 18.6 ps of skew (release 1.1: 231.2 and 21.8 ps) and the worst pin of the trees at 59.0, 45.0 and 41.4 ps at SS, TT and FF. On its placed layout the grid's drop reads 2.47% on VDD and 2.72% on VSS of 0.63 V at SS power (``make GRADE=compact report-grid-drop``), against 1.98% and 2.21% of 0.70 V in sign-off.

Not run
-------

No DRC draws beyond sign-off's own ran in the release run; the two further draws ran on the development build, whose DEF and GDS the release run rebuilt byte for byte.
