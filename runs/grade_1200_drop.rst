Static drop of the 1.2 GHz grade
================================

The grade's locked limits scale the SRAM power that sign-off adds for the drop by 1.2 / 1.066, since an access costs the same energy per cycle: 2.25 mW per 256x64 bank, 1.35 mW per 256x32 bank and 2.03 mW per 128x64 register file. Release 1.1 reads 2.23% on VDD and 2.44% on VSS with the unscaled figures, and the review of the grade's plan expected about 2.51% and 2.75%, against the specification's 3%.

Measurement
-----------

Sign-off's drop needs routed wires: on the grade's placed layout ``--only power,ir`` stopped with "extraction found no routed net". The first figure therefore comes from the grade's third layout (run record First placement of the 1.2 GHz grade), with the grid of release 1.1 unchanged, and was the same on the fourth:

============== ============ ============ ============================================
Layout         VDD          VSS          Worst point
============== ============ ============ ============================================
Release 1.1    2.23%        2.44%        (run record Release 1.1: the status copy change)
Grade, 3 and 4 2.51%        2.67%        VDD 17.6 mV at ``u_desc_bank2``, VSS 18.7 mV at ``u_desc_bank1``
Grade, 5       2.55%        2.60%        VDD 17.9 mV at ``u_desc_bank2``, VSS 18.2 mV at ``clkbuf_leaf_53_clk``
============== ============ ============ ============================================

Power at the workload is 156.52 mW at TT, 12.4% over release 1.1's 139.26 mW, and 144.95 mW of it is in the macros.

The map
-------

The worst drop of both rails lies over the band of the four descriptor register files (x 124 to 186 um, y 77 to 111 um), where each file draws its Liberty power and 2.03 mW in an outline 8.36 um wide. Taken in squares of 20 um, the VSS drop reads up to 18.7 mV there and up to 17.2 mV at the north-west corner, against 9.4 to 13.5 mV over most of the core. VDD reads up to 17.6 mV there and under 12.2 mV elsewhere but at the east edge (16.3 mV). A register file's narrow outline lets only one or two of the core's M5 straps of each net (every 5.71 um) cross its M4 supply rails.

Fifth layout: M5 straps over the register files
-----------------------------------------------

The fifth layout added M5 straps of both nets every 2 um over each register file, in a macro grid of their own (four of each net a file, joined to the files' M4 rails and to the core's M6 straps), clear of the pin edge's keepout. VSS fell by 0.07 points and VDD rose by 0.04 points, with the VSS peak moving off the files to a clock buffer above ``u_desc_bank0``. This suggests that the files' own rails and the distance to the feed points, rather than the straps that cross the files, set the drop there. The change was taken out and the grade keeps release 1.1's grid. No M6 strap was added, since the map shows no spread of drop along the M6 feed rows.

Grid
----

The grid is release 1.1's (``flow/pdn.tcl``, unchanged), with the same 35 feed points on M7 every 40 um. The per-layer track table of the grade's layout (``make GRADE=1200 check-gds-layers``):

====== ===== ========= ======= ============= ======== =========== ========
Layer  Dir   Pitch um  Tracks  Grid tracks   Grid %   Signal um   Signal %
====== ===== ========= ======= ============= ======== =========== ========
M5     V     0.048     4450    738           16.5     38,006.1    5.6
M6     H     0.064     2384    852           34.5     68,895.6    13.5
M7     V     0.064     3337    830           24.9     15,466.7    3.0
====== ===== ========= ======= ============= ======== =========== ========

M7 stays within 30% of its tracks, and the GDS has no shape on V7, M8, V8, M9 or V9.

The grade's drop of 2.67% on VSS is within the 3% limit, but above the 2.5% that the integration notes give the block in release 1.1, so the chip keeps 0.33% of the supply for its own grid where it takes the grade (integration notes, section The 1.2 GHz grade).
