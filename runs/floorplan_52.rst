Floorplan at 52%
================

The north row of ten macros with its five channels was 229 um wide, more than the 211 um of a
core at 52%, so the floorplan had been widened and started at 44.6%. The next-pointer pair
(``u_chain_next_lo``, ``u_chain_next_hi``) now leaves the north row for the band, where its
channel lies under the centre of the chain store, 2 um below it. The north row holds the four
chain-store pairs, 190.2 um, and the core is sized from the synthesized area again.

All band macros stand along the band's top: the overflow pair, a 14 um column for the late-insert
logic, the pointer pair, and the two descriptor pairs beside it to the east. Below them a
corridor of 24 um (32 um under the descriptors) runs the width of the core above the bucket row.
The columns west and east of the band macros are 29.6 and 29.3 um wide.

From the floorplan log and the floorplan check::

    floorplan: cells 2354 um2, macros 14466 um2, core 212.81 x 152.01 um
    ok   utilization at the start 52.6%
    ok   the next-pointer channel lies 2.02 um below the chain store's centre
    ok   logic fills 0.5% of the pin channels

================================= ================== ==================
Figure                            Before             After
================================= ================== ==================
Core                              231.07 x 164.97 um 212.81 x 152.01 um
Utilization at the start          44.6%              52.6%
North row                         229.0 um           190.2 um
Worst setup slack at SS (ideal)   +0.078 ns          +0.080 ns
Worst hold slack (ideal clocks)   -0.007 ns          -0.007 ns
Placed cells (without taps)       14,949             14,710
================================= ================== ==================

The first routes of this floorplan left 612 violations at the register files' pins, which the
record on the macro pins describes. The RTL changed several times during this work, and synthesis
gave 13,017 to 13,073 cells (2,346 to 2,354 um2), which kept the core at 212.81 x 152.01 um.
Placement's worst slack moved between +0.046 and +0.105 ns over those netlists and the steps of
the floorplan.
