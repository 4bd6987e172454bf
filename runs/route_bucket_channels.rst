Logic share of the bucket channels
==================================

After further changes of the RTL, the layer adjustments of the earlier record left 4 to 6 gcell
edges over their adjusted capacity, each by one track, and the tightest area at 98 to 101% of
what detailed routing can fill, always at the foot of the bucket channel of K4 and K5. Global
placement had filled that channel to 54% of its rows, against 11% for the channel of K0 and K1,
since it lies nearest the descriptors and the packer.

The floorplan now puts a partial blockage of 35% over each bucket channel. Global placement keeps
to it, and placement removes the blockages before legalization, which takes them as hard ones.
A DEF cannot give a placement blockage as both soft and partial, so the first try, which did,
stopped the floorplan check's reader; the partial blockages now appear in the floorplan's DEF
alone.

From the global route::

    [INFO GRT-9011] Tightest area (160.7, 86.6) (163.0, 88.9) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

================================== =============== ===============
Figure                             Channels free   At most 35%
================================== =============== ===============
Logic in the channel of K4 and K5  54%             17%
Logic in the channel of K0 and K1  11%             6%
Edges over the adjusted capacity   4               0
Tightest area, of real capacity    101%            92%
Router violations at the end       0               0
================================== =============== ===============

Both columns ran on the same netlist (2,354 um2 of cells). With the blockages, setup at global
route read +44.3 ps at SS and hold +10.2 ps at FF before repair, and the extracted final +58.2 ps
and +10.6 ps; the run without them kept no timing figures of its own.
