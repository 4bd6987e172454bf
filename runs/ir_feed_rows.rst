Static drop at the feed points
==============================

The first whole sign-off run on the routed layout (runs record "First whole sign-off run") failed
the static drop on both rails::

    FAIL  ir  drop/VDD: 6.5393 % (at most 3), 45.8 mV at u_desc_bank2.u_ram (159.124, 93.456)
              drop/VSS: 6.4784 % (at most 3), 45.3 mV at u_desc_bank1.u_ram (150.652, 93.072)
    power_mw=139.05

Cause
-----

The macros draw 129 mW of the 139 mW, the Liberty power at the workload's activity plus the
figures of the limits, so each VDD feed point takes about 10 mA and each VSS one 13 mA. The
voltage map was read again with OpenROAD's analyze_power_grid on sign-off's own database, powers
and feed points, which gives the same 45.8 and 45.3 mV, and split by layer with the IR heat map.
The drop is built up in the top layers: M7 alone already stood 39.5 mV (VDD) and 41.9 mV (VSS)
below the feed points at worst. The via stacks, the M5 straps over the macros and the macros' M4
rails added 6 mV at the worst macro and less elsewhere, and the M1 and M2 rails about 1 mV.

Most of the drop lay next to the feed points. Within 6 um of a feed point M7 stood 19 mV (VDD)
and 25 mV (VSS) down on average, against a median of 21 and 30 mV over the whole core. A feed
point lands on one M7 strap of 0.544 um, 0.74 ohm/um, and its current has to run along that strap
to the next M6 crossings, where a single 0.288 um strap every 5.4 um (1.32 ohm/um) carries it to
the other M7 straps. On the first grid the M6 strap between the fed M7 strap and its neighbour
5.8 um east fell by 8 mV.

Study
-----

Grids were rebuilt by pdngen on that routed database and analysed with sign-off's powers and with
the feed points placed again by the power-sources rule. Track shares are from the track check on
each grid's DEF.

=============================================================== ======= ======= ===== ===== =====
Grid                                                            VDD %   VSS %   M5 %  M6 %  M7 %
=============================================================== ======= ======= ===== ===== =====
first grid: M5 0.12, M6 0.288 every 5.4 um, M7 0.544 every 5.76  6.54    6.48    8.5   15.8  24.5
every layer every 40/7 um, aligned to the feed lattice           5.66    5.56    9.9   15.7  24.0
widest straps: M5 0.504, M6 0.544, M7 0.544 every 5.12 um        4.08    4.18
as above with M6 every 2.7 um                                    2.74    2.99
aligned, M5 0.504, two M6 straps of 0.544 on each side of a row  2.34    2.27    23.2  28.5  24.0
as above with three on each side                                 2.09    2.05    23.2  34.8  24.0
as above with one more M7 strap on each side of a feed column    1.97    1.92    23.2  34.8  30.4
=============================================================== ======= ======= ===== ===== =====

Dense M6 everywhere closes the drop, but at about half of the M6 tracks. The bands along the feed
rows do more for less, since the current is densest there. Extra M7 next to the feed columns gained
0.1 points for 6 points of M7. A macro grid of denser M5 over the register files changed the drop
by less than 0.05 points, since the path from M7 down to the macro pins costs under 1 mV once the
top layers carry the current.

Fix
---

Every layer's straps now stand 40/7 = 5.714 um apart, VDD at half that pitch from the core origin
and VSS at whole pitches, so that each feed point sits on a crossing of its own net's M6 and M7
straps (the power-sources script moves no point by more than 10 nm). Each feed row carries three
more M6 straps of 0.544 um on each side of its own, 0.704 um apart, across the core. M5 widens
from 0.12 to 0.312 um. The feed pitch is POWER_FEED_PITCH in the flow's settings, read by both
the grid and the power-sources script.

Three layouts of the same RTL were routed and signed off for power and drop:

===================================== ======= ======= ===== ===== ===== ============ ============
Layout                                VDD %   VSS %   M5 %  M6 %  M7 %  global route setup, hold
===================================== ======= ======= ===== ===== ===== ============ ============
M5 0.504, two band straps a side      2.32    2.32    23.1  28.3  24.9  1 edge over  24.7, 10.3 ps
M5 0.312, two band straps a side      2.51    2.63    16.5  28.3  24.9  none, 95%    37.6, 11.9 ps
as above, M6 0.416                    2.34    2.46    16.5  32.6  24.9  none, 106%   50.5, 11.8 ps
M5 0.312, three band straps a side    2.24    2.38    16.5  34.5  24.9  none, 93%    42.8, 9.4 ps
===================================== ======= ======= ===== ===== ===== ============ ============

The four layouts stand in the run table as ir_wide_m5, ir_two_band_straps, ir_wide_m6 and
ir_feed_rows. The global route column gives the edges over the adjusted capacity and the tightest area as a
share of what detailed routing can fill. Setup and hold are sign-off's for the first and last rows
and the final report's for the two others.

The first layout broke the deck: DRC marked 71 M5 straps under M5.W.2, the deck's largest M5
width of 0.48 um, which the technology LEF's width table does not state. An M5 of 0.408 um is
inside both, but pdngen then left out every via stack from the M2 rails to M5 without a warning,
and the drop analysis found the cell rails cut off. M5 stays at 0.312 um. Of the two remaining
ways to win back the drop, wider M6 straps everywhere made the tightest area 106%, and the third
band strap a side kept it at 93%.

The chosen layout passed sign-off's slack, electrical, routing and DRC checks::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 91288 markers lie in 12 rules that stock blocks break too, and are not judged
    figures: setup_slack_ns=0.042754 hold_slack_ns=0.009406

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
Drop on VDD                         6.54%, 45.8 mV 2.24%, 15.7 mV
Drop on VSS                         6.48%, 45.3 mV 2.38%, 16.6 mV
Worst M7 drop, VDD and VSS          39.5, 41.9 mV  15.0, 15.7 mV
M7 within 6 um of a feed, VDD, VSS  19, 25 mV      5.6, 7.6 mV
Grid share of M5, M6, M7 tracks     8.5, 15.8,     16.5, 34.5,
                                    24.5%          24.9%
Setup, hold at sign-off             58.5, 10.9 ps  42.8, 9.4 ps
Router violations, DRC              0, 0           0, 0
=================================== ============== ==============

The timing figures before came from an earlier RTL. The worst setup path is the tuple port into
``u_ingress`` both times, and the layouts of the current RTL ranged from 24.7 to 50.5 ps with the
grid, so the grid is not what sets it.

``ir_feed_rows.png`` shows the drop of every cell and macro, VDD on the left and VSS on the right,
before at the top and after at the bottom, on one scale from 0 to 46 mV with a mark at 21 mV.

Open
----

The row hj_slice:ir of sign-off's pending list no longer has a failure behind it, and sign-off
fails the ir check until the row is removed. The worst points are still the descriptor register files, at 7.7 mW
each the densest load, and VSS has fewer feed points than VDD. M7 keeps about 3 points of its
budget in hand. The drop was judged at the workload's activity of this RTL. LVS, antennas and the
remaining checks were not run on this layout.
