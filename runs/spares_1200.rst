Spare groups in the 1.2 GHz grade's base
========================================

Release 2.1 adds spare groups to the grade's layout (plan, section Spare cells and a metal-only change (release 2.1)). The placement stage puts them in with ``flow/spares.tcl`` after the scan chains are stitched and before the last legalization and the clock trees. The layout below is that of commit b694c1b, whose flow the release commit keeps, built from synthesis to GDS with ``make GRADE=1200 final``.

.. image:: spare_groups_1200.png

Each red box is a group, numbered from the south-west. The cells in green are the ten gates that release 2.1's change takes from groups 09 and 11 (run record Metal-only change of release 2.1).

How the places were chosen
--------------------------

Seven runs of the placement stage decided the method. Each was judged on the routed base by the distances from each functional cell to the nearest and the second-nearest group, against the plan's 20 and 35 um.

================================================ ============== =========================================================
Method                                           Groups         Result
================================================ ============== =========================================================
k-means on cell area, farthest-point start       30             stopped: a centre in the south row, no free row within 30 um
k-means, heaviest bins 20 um apart to start      30             52.6 and 58.6 um: centres pulled into the macro rows
greedy cover of the band and register corner,    30             20.8 um (east edge of the band) and 31.4 um
20 and 35 um
the same at 18 and 33 um                         30             18.4 and 29.6 um, but 3 relinker cells west of the
                                                                chain store were 61 um from a group
whole core, cells over macros left out           30             18.5 and 39.2 um: a cell that legalization moved into
                                                                the strip under the north row
whole core, from the cells' legal places         30             33.2 um: two clock tree buffers in the empty upper part of
                                                                the packer region
and every place in the rows within 18.5, 33.5 um 31             18.25 and 32.97 um
================================================ ============== =========================================================

The first two spread the groups well over the logic but put centres where global placement had left cells over macros, and a centre on a macro has no row near it. A greedy cover over the legal places fixes that. Its first runs served only the band and the register corner and measured the cells before legalization, which missed three relinker flops that placement put beside the chain store and the cells that legalization later moved. The method kept serves every cell outside the channels at the places that a first legalization gives, and every free place in the rows as well, since the clock trees and repair add buffers later wherever there is room. It first covers every cell within 18 um of a group and 33 um of two, and every place within 18.5 and 33.5 um, and then adds groups up to the count of 30 where the most logic stands per group. The cover alone needed 31 groups (465 cells, 2.6% of the 17,737 placed cells, 45.6 um2).

The floorplan and scan target check reads the routed base (``make GRADE=1200 check CHECK_SPARES=1 FLOORPLAN_LAYOUT=build/hj_slice_1200/final/hj_slice.def``)::

    ok   all 4277 flops are scan flops on scan_en, 31 spare flops left out (in no chain, SE tied low)
    ok   31 spare groups, 465 spare cells
    ok   every spare group holds its 15 cells by role and master
    ok   no output of the 434 unused spares drives a net
    ok   every input of the 434 unused spares is on its group's tie net
    ok   no tie feeding a functional pin or a port, 31 spare tie nets
    ok   no spare under a macro, in a halo, a channel or a pin keepout (24 macros, 12 channels, 4 pin keepout boxes)
    ok   a spare group within 20 um of all 15178 functional cells (2559 in the macro channels left out), worst 18.25 um at input2366 (3.21, 2.29)
    ok   two spare groups within 35 um of all 15178 functional cells (2559 in the macro channels left out), worst 32.97 um at u_relink.bucket_write_data\[33\]$_DFF_P_ (10.29, 154.57)

Legalization moved one group in a run before the spares were fixed into the lowest row of a macro channel, which straddles the macros' bottom edge; the check caught it. Since then the spares are fixed once the placement stage has legalized them.

Timing of the base before and after
-----------------------------------

Release 2.0's base is the grade without spares (commit 60397e0). The spares take 2.6% of the cells and the flow's setup slack moved by a few ps at each stage, within the spread that another placement gives.

============================== ================== ==================
Stage, SS                      Release 2.0        Release 2.1 base
============================== ================== ==================
Clock trees, setup and hold    +13.0, +30.7 ps    +9.8, +35.9 ps
Global route, setup            +12.7 ps           +6.5 ps
Repaired, setup                +22.6 ps           +21.3 ps
Final (flow), setup and hold   +28.7, +32.9 ps    +23.1, +31.5 ps
Final (flow), hold at FF       +14.0 ps           +11.6 ps
``clk`` mean arrival (flow)    234.5 ps           226.7 ps
============================== ================== ==================

Sign-off of the base in its configuration (``signoff run signoff/hj_slice_1200.toml --record``, SIGNOFF PASS, 29 checks), against release 2.0's record:

============================== ================== ==================
Figure                         Release 2.0        Release 2.1 base
============================== ================== ==================
Setup, SS, TT, FF              +20.9, +95.2,      +25.2, +97.8,
                               +131.2 ps          +135.2 ps
Hold, SS and FF                +31.7, +12.6 ps    +31.4, +11.6 ps
Drop, VDD and VSS, TT          2.51%, 2.67%       2.51%, 2.67%
Power at the workload, TT      156.52 mW          156.49 mW
Placed cells                   17,820             18,202 (465 spares)
============================== ================== ==================

Not checked
-----------

- The reach rules count every standard cell outside the macro channels. The 2,559 cells in the channels (key comparators, capture flops and pin buffers) are not served, as the plan gives.
- The groups are placed for changes not yet known. Only one change, release 2.1's, has been made on them.
