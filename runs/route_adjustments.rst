Global routing adjustments
==========================

The platform takes 25% of global routing capacity off every layer. On the placed and repaired
design that left one gcell edge over its adjusted capacity by one track (with free tracks there),
at the mouth of the bucket channel of K4 and K5. Less off M6 and M7, the only horizontal layer
over the macros and the one above it, left no edge over, but the tightest area, at the
descriptor channels, then went above the real capacity. More off the lower layers, where the
router needs room around pins, moved the excess, and 28% on M2 to M5 left none.

Each setting was judged at global route on the same clock-tree database::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (136.8, 49.0) (139.1, 51.3) um: 95% of what detailed routing can fill

========================== ====================== =======================
Adjustment                 Edges over adjusted    Tightest area, of real
                           capacity               capacity
========================== ====================== =======================
M2 to M7 0.25              1                      95%
M2 to M5 0.30, M6-M7 0.22  1                      99%
M2 to M5 0.30, M6 0.20     2                      101%
M2 to M5 0.30, M6-M7 0.25  1                      95%
M2 to M5 0.32, M6-M7 0.25  2                      93%
M2 to M5 0.28, M6-M7 0.25  0                      95%
========================== ====================== =======================

The margin is thin. On an earlier clock tree 0.30 on M2 to M5 was the setting with none, and
after a later change of the RTL the chosen one left 6 edges one track over, none short of real
tracks, with the tightest area at 98%, in the bucket channel of K4 and K5. Lower adjustments on
M6 then cleared the count but took 0.6% of the die above the real capacity. The first routes of
every setting overflow by thousands of tracks before the rounds that remove congestion. Detailed
routing closed with no violation in every case, in about 30 s.
