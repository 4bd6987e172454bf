Scan chains restitched by clock leaf
====================================

The chains are stitched by location after the first global placement, before the tree exists.
After the tree, 2,104 of the 4,022 shifts between neighbours crossed from one leaf of the tree
to another, and 1,530 of those missed the 15 ps hold margin at FF, against 144 of the 1,918
shifts within a leaf. The margin pass of hold repair then put in 3,759 buffers, most of them on
SI pins.

The clock stage now keeps each chain's flops and both its ends and orders its inner flops leaf by
leaf, starting with the leaf of the first flop and ending with that of the last. A chain crosses
between leaves 10 to 34 times.

From the clock stage's log::

    scan: chains put in order by clock leaf, lengths 254 254 254 254 254 254 254 254 254 254 254 254 254 244 253 253
    scan: leaf crossings 15 19 25 19 21 29 28 21 25 33 34 29 29 12 10 11

============================================ =============== ===============
Figure (clock stage, macros hung on leaves)  By location     By leaf
============================================ =============== ===============
Shifts across leaves                         2,104           362
Shifts under 15 ps of hold at FF             1,674           439
Hold buffers of the margin pass              3,759           2,373
============================================ =============== ===============

The remaining hold buffers mostly serve the SRAM inputs, whose 50 ps hold the plan leaves to
buffers in the channels. The chains were traced again in the final database: all 4,052 flops lie on
the 16 chains, each ending at its scan output. No shift simulation was run here.
