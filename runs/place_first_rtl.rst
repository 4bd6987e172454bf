First placement of the RTL
==========================

The first synthesis of the RTL gave 13,049 cells, 4,052 of them flops, and 2,345 um2 of standard
cells once each flop is counted at the area of its scan twin. The plan sized the core for about
6,300 um2. At 52% the core would be 31,800 um2, or 211 x 151 um, but the north row of ten macros
with its five channels is 229.0 um wide.

The floorplan keeps the aspect ratio of 1.4 and widens the core to the north row plus 1 um on
each side, 231.07 x 164.97 um. The design then starts at 44.1% (44.6% with taps), and the
floorplan check fails on that rule alone. The plan's targets for utilization and for the north
row cannot both hold at this size, so the shortfall stays open for the plan to settle.

The same run stitched one APB chain of 506 flops beside fifteen core chains of 237, since the APB
domain holds 506 of the 4,052 flops. Chains 14 and 15 now hold the APB flops, and the shift
constraints follow.

================================= ================== ==================
Figure                            Before             After
================================= ================== ==================
Core                              211 x 151 (wanted) 231.07 x 164.97 um
Utilization at the start          52% (wanted)       44.6%
Longest scan chain                506                254
Worst setup slack at SS (ideal)   +0.058 ns          +0.041 ns
Worst hold slack (ideal clocks)   -0.007 ns          -0.006 ns
================================= ================== ==================

From the floorplan log::

    floorplan: the north row needs 229.03 um, so the core starts at 44.1% utilization
    floorplan: cells 2345 um2, macros 14466 um2, core 231.07 x 164.97 um
    scan: 16 chains stitched, lengths 254 254 254 254 254 254 254 254 254 254 254 254 254 244 253 253

Slacks are at placement with ideal clocks and the constraints' derates. Hold is repaired after
the clock tree, which is not built yet.
