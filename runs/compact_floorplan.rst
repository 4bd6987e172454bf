Floorplan study of the compact derivative
=========================================

The derivative keeps release 1.1's three macro rows and pairs, 14 um channels and 1 um halos, and only the core shrinks (plan, section Compact derivative (release 3.0)). At an aspect of 1.4 the three rows take 128 um of the core's height, so each outline below is set by its band, the rows' strip under the middle row through which the probe path, the bucket store's match and row ID bits and the relinker's writes cross from west to east. Every outline was built with ``make GRADE=compact`` from synthesis to GDS in a build folder of its own with the flow of commit 9a35640 (``BUILD=build/trial_B CORE_WIDTH=194.724 CORE_HEIGHT=137.97 SPARE_FIX_PLACES=0`` for B, and so on; the shipped outline with the commit's own settings), and judged at placement and global route before its detailed routing was read.

Outlines
--------

========================== ================ ================ ================ ================
Outline                    A (plan)         B                C (floor)        B at 1.4:1
========================== ================ ================ ================ ================
Die, um                    201.474 x 143.91 199.044 x 142.29 196.56 x 140.40  199.206 x 142.29
Die area, um2              28,994           28,322           27,597           28,345
Core, sites x rows         3651 x 517       3606 x 511       3560 x 504       3609 x 511
Band, um                   11.57            9.94             8.06             9.94
North row ends, um         3.50             2.26             1.06             2.35
West and east columns, um  21.8 and 21.4    20.5 and 20.3    19.3 and 19.0    20.6 and 20.3
Rows west of bucket store  6.9 um           4.5 um           2.0 um           4.7 um
Start (check), %           62.0             63.5             65.2             63.5
Setup at placement, SS     +80.8 ps         +66.3 ps         +69.8 ps         +87.4 ps
Global route overflow      0                1 edge, 1 track  3 edges, 3       0
                                                             tracks
Setup at global route, SS  +50.9 ps         +3.4 ps          +8.4 ps          +32.7 ps
Setup after repair, SS     +50.9 ps         +43.6 ps         +12.3 ps         +32.7 ps
Detailed routing           0 violations     0                1 (V5 cut        0
                                                             spacing)
Last stage                 0 violations     0                1 after two      0
                                                             rounds
Final setup and hold       +61.6 / +12.0 ps +54.3 / +13.4 ps +24.1 / +13.8 ps +45.5 / +13.4 ps
Spares, first and second   18.1 / 32.1 um   17.4 / 32.9 um   42.8 / 45.1 um   18.3 / 30.8 um
reach before legalization
========================== ================ ================ ================ ================

The overflow is the router's count of gcell edges over the adjusted capacity after its extra iterations (GRT-9010); each such edge still had free tracks. The flow starts detailed routing from such a route, which the comment in ``flow/route.tcl`` does not say; the shipped outline's route has none. All four put their tightest gcell in the middle row's foot at about y = 74 um (105% of what detailed routing can fill in A and B, 101% in C), and none has a gcell above 100% of its raw tracks.

.. image:: compact_congestion_A.png

The congestion map above is outline A's at global route, drawn by ``scripts/congestion_image.tcl`` from its clock tree DEF (``make congestion-image CONGESTION_DEF=... CONGESTION_OUT=...``), which routes it again in OpenROAD with the flow's layer settings; that route ends with no overflow on all three outlines. The macros read 85 to 100% there because the map counts blocked tracks with used ones, so only the rows between them carry information. The band is the orange strip across the die, 8.9% of its gcells at 90% or more in A against 22.4% in B and 27.5% in C in its western part, where the overflow and pointer pairs stand above it. The pictures of B and C are ``compact_congestion_B.png`` and ``compact_congestion_C.png`` beside this record.

Outline C is the floor that the floorplan script allows, 2 um of core beside the north row. It was dropped for two reasons. The spare groups can reach no cell in the strip under the north row beside the descriptor pairs, 42.8 um from the nearest place, against the plan's 20 um, since the rows there are too short for a group; and its last violation, a V5 cut spacing over the bucket store, stayed through both rounds of the last stage. Outline B closed with margin, and its width was then set to 3609 sites, so that the die is 1.4:1 on whole sites and rows (last column, with the spare groups fixed before legalization as below). That outline is shipped, with the feed pitch then set to 34.02 um (run record Grid and drop of the compact derivative), which gave +41.1 ps and +13.1 ps at sign-off.

Spare groups on the smaller outline
-----------------------------------

Outline A's placed layout failed the floorplan check on eight cells of group 06, which legalization had moved a row down into the channel of the first bucket pair: the row at y = 44.01 um runs through the top 0.15 um of that channel. The same happened on the shipped outline to groups 14 and 18, at the foot of the pointer and descriptor channels. A margin of 0.27 to 1 um around the channels for the groups' places removed the places that serve the strip under the north row (second-group reach 43.6 um). ``SPARE_FIX_PLACES = 1`` instead fixes each group at its place before legalization and keeps the places off the tap cells, and the other cells make room for them. The check then holds every rule, with reach 18.28 and 30.64 um on the placed layout. With the setting at 0, as every earlier level keeps it, the grade's placed DEF is byte for byte that of release 2.1's build.

Not checked
-----------

Outline C was not tried with a repair of its cut spacing violation or with other spare places, and no outline was tried with narrower channels, which at an aspect of 1.4 would shorten the rows but not the band.
