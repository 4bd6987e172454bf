Release 2.1: spare cells and the saturating DROP_COUNT
======================================================

Release 2.1 is commit 6d110b3. It ships the 1.2 GHz grade as a metal-only change on a new base: the grade built again from synthesis with 31 spare groups (run record Spare groups in the 1.2 GHz grade's base), and DROP_COUNT made to saturate from ten of their gates (run record Metal-only change of release 2.1).

The release run
---------------

``make signoff`` ran on a clean checkout of commit c5cd4a1 with an empty build folder, from 02:03 to 03:47 (104 minutes, beside other runs of the machine). Release 1.0's final DEF (sha256 ``bbf22dc1``) and release 1.1's (``d3d782f1``) came out byte for byte as in release 2.0, the base's DEF is ``a5d57ea1`` and the change's ``0fd82b10``, the same as those of the development build whose sign-off wrote the record.

============================== ================== ================================================
Configuration                  Verdict            Figures
============================== ================== ================================================
``hj_slice`` (release 1.0)     SIGNOFF PASS (29)  setup +49.4 ps, hold +12.5 ps, 139.25 mW
``hj_slice_eco`` (release 1.1) SIGNOFF PASS (30)  setup +48.4 ps, hold +12.5 ps, 139.26 mW
``hj_slice_1200`` (base)       SIGNOFF PASS (30)  setup +25.2 ps, hold +11.6 ps, 156.49 mW
``hj_slice_1200_eco`` (change) SIGNOFF PASS (30)  setup +25.7 ps, hold +11.6 ps, 156.49 mW,
                                                  CMD_BUSY tail 12, frozen 12 of 12, goals 13 of 13
============================== ================== ================================================

Each run passed its record check. The change's sign-off started when the base's had ended, so at most three runs overlapped. The own checks passed on all three layouts (``checks: all passed`` for release 1.1, the base and the change): floorplan and scan targets with the spare rules, equivalence of each layout's netlist with its RTL (the change's with the patched RTL), scan shift through all 16 chains (5,360 bits, 0 differ, 31 spare flops left out), the four-state reset check, the SLVT share, GDS layers and grid tracks, and the clock tree at every pin and corner. The mask table read M1 to M4 and V1 to V3 as re-made and every base layer and M5 to M7 and V4 to V6 unchanged, and the region check refused the base's region against an empty baseline (18 violations).

Two steps of the run failed, and both were mended by the two commits after c5cd4a1, which change no layout:

- The base's and the change's own checks ran side by side and both wrote ``build/hj_slice_1200/check_floorplan.log``, so the change's printed floorplan lines were the base's. Each verdict is its own session's exit status, and both passed. Commit f330b69 gives each layout its own log. Run again on the same build, the change's check reads ``10 used spares ... each a spare cell of the layout``, ``no output of the 424 unused spares drives a net``, ``every input of the 424 unused spares is on its group's tie net`` and ``check_floorplan: all rules hold``.
- The change's LEF abstract listed VDD and VSS ahead of the signal pins, because its database is read from its DEF, and the comparison with release 1.1's abstract failed on the pin order alone (``pin order differs at place 1 of 485 shared pins``). Commit 6d110b3 writes the supply pins last. On the same build the base's and release 1.1's abstracts come out byte for byte as before, and the change's reads ``485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins``.

The views of release 1.1, the base and the change were built and read back in the run: each abstract routes in a wrapper with 483 of 483 signal nets and 0 violations, the LVS netlists hold every supply pin on VDD or VSS, and the base's abstract equals release 1.1's. ``make signoff`` on a clean checkout of commit 6d110b3 was started at 03:47 as well. It ended at 03:56, with its first sign-off runs in error, and CI beside it failed, when the machine's disk filled (``No space left on device``), and it was not run again, because a whole run takes about 90 minutes and would not have ended within the session. The release therefore rested on the run of c5cd4a1 with the two steps run again at 6d110b3 on its build. Release 3.0's release run, a clean ``make signoff`` of commit a6d8457, then ran release 2.1's four configurations from end to end on the same layouts (release 1.0's ``bbf22dc1``, release 1.1's ``d3d782f1``, the base's ``a5d57ea1`` and the change's ``0fd82b10``), each with SIGNOFF PASS within its record, with the own checks, masks, views, read-back and abstract comparisons of release 1.1, the base and the change passing (run record Release 3.0).

``signoff run signoff/hj_slice_1200_eco.toml --release`` gave SIGNOFF PASS (30 checks) on the development build, whose layouts equal the release run's byte for byte.

CI (``bash .ci/run`` with an empty HOME, clean clone of c5cd4a1) passed in 27 minutes beside the release run: ``ci: every step ran and passed``, the change's function checks and ``make change-mutants`` (5 of 5 caught) among them.

The base's reports
------------------

Port margins at SS (``make GRADE=1200 report-port-margins``, the flow's extraction), the largest delay at which each group still closes, against release 2.0's:

=============== ============ ================ ================
Ports           Requirement  Release 2.0      Release 2.1 base
=============== ============ ================ ================
Tuple inputs    542 ps       560.8 ps         564.8 ps
s_tuple_tready  542 ps       650.0 ps         661.8 ps
m_match_tready  373 ps       489.8 ps         487.3 ps
Match outputs   373 ps       549.4 ps         561.1 ps
=============== ============ ================ ================

SLVT: 282 cells of 18,202, 1.5%. ``scan_en`` settles at SS in 1,076.4 ps before ``clk`` (1,122.9 ps before ``pclk``), against the period of 833 ps, as in release 2.0 (1,043.4 ps). The clock tree check reads the worst pin of the trees at 56.0, 39.8 and 33.1 ps at SS, TT and FF against the 60 ps limit, and ``clk`` at 244.9 ps of insertion at SS with 32.3 ps between the earliest and latest sink (26.9 ps over the flops alone).

Further DRC draws
-----------------

Sign-off's DRC runs the deck on 71 of the die's 352 windows. Two further draws ran on each of the grade's layouts (``signoff run CONFIG --only drc --seed N``):

==================== ====== ==================
Layout               Seed   Result
==================== ====== ==================
Base                 2      PASS (3 of 3)
Base                 3      PASS (3 of 3)
Change               2      PASS (3 of 3)
Change               3      PASS (3 of 3)
==================== ====== ==================

Not checked
-----------

- The draws cover other windows than the run's, not the whole die; their union is not reported.
- The change's views were read back in the release run, and only its abstract was written and compared again after the fix.
- No single ``make signoff`` of commit 6d110b3 ran to its end; the run of c5cd4a1 differs from it only in the floorplan check's log path and the abstract's pin order, and gives the same layouts.
