SRAM clock pins on the core tree
================================

The clock stage first took the SRAM clock pins off the clock net before the tree and hung each
one on the nearest leaf net after it. A macro clock pin loads 25 fF, as much as fifty flops, and
the nearest leaf drivers stood 30 to 80 um away, so a BUFx4 leaf came to drive up to four macros.
``u_desc_bank3.u_ram/rclk`` was clocked at 594 ps against 190 ps at the flops, and hold repair
could not close 286 ps.

Each macro then got a BUFx8 of its own in its pin channel, fed from the net above the nearest
leaf. Hold closed, but the macros came 4 to 42 ps after the flops' mean at SS on extracted wires,
and up to 63 ps after a 48 nm move of the overflow pair, since nine macro buffers loaded one net
of the third level and slowed the flops under it too. Moving macro buffers to other nets of the
tree by their arrival made the spread of the flops worse (66 ps).

With the pins left on the net, the router's tree builder balances them with the flops, so the
flow now keeps them there.

From the clock stage's reports, on estimated wires::

    clock: clk ss: 3546 flops at 247.4 ps on average, 244.2 to 254.1, 28 macro pins -1.3 to +8.9 ps from that
    clock: clk ff: 3546 flops at 148.4 ps on average, 141.7 to 155.7, 28 macro pins -6.8 to +3.5 ps from that

================================= ================ ================ ================
Figure (clock stage)              Hung on a leaf   Own leaf buffer  On the tree
================================= ================ ================ ================
Macro pins from the flops' mean   up to +404 ps    +2 to +111 ps    -1 to +9 ps
Flops' spread at SS               (not measured)   80 ps            10 ps
Worst hold slack at SS            -286 ps          +23.5 ps         +33.4 ps
Worst setup slack at SS           -16.9 ps         +10.9 ps         +56.5 ps
Hold buffers of the stage         1,379, unmet     2,267            1,377
================================= ================ ================ ================

The first column ran on an earlier placement and before the scan chains were restitched by clock
leaf. The middle column's hold buffers were counted on the placement before the last, the other
figures of the last two columns on the same placement. Sign-off's clocks check passed on the last
one, with 17 ps of skew.
