Grid and drop of the compact derivative
=======================================

The compact derivative keeps release 1.1's grid (``flow/pdn.tcl``) with the feed pitch cut from
40 to 36 um, so that its smaller core still carries 20 VDD and 15 VSS feed points on M7, and the
straps of M5, M6 and M7 stand a seventh of the feed pitch apart (5.143 um against 5.714 um).
Sign-off's drop needs routed and extracted wires, so the grid was judged on the placed layouts with
OpenROAD's grid solver (``make GRADE=compact report-grid-drop``, ``scripts/report_grid_drop.tcl``).
Release 1.1's placed layout (release 1.0's placement) was read the same way, to set the estimate
against sign-off's routed figures for it.

Estimate
--------

================ ==================================================================================
Item             Estimate
================ ==================================================================================
Layout           placed DEF, read through the seven-metal technology LEF
Cells            SS Liberty of the LVT and SLVT cells (0.63 V, 100 C), the functional
                 constraints and wires estimated from the placement. Every input toggles at 0.1
                 per clock cycle, and the activity is propagated from there. Clocks are ideal,
                 since no tree is built yet.
Macros           Liberty power at the same activity, plus the limits' figure of the requirements:
                 2.0 mW each fakeram_256x64, 1.2 mW each fakeram7_256x32, 1.8 mW each
                 fakeregfile_128x64 (45.6 mW over the 24 macros)
Supply           0.63 V on VDD, 0 V on VSS
Feed points      the [power] sources of the design's power file, each a square of its M7 strap's
                 width, checked to lie on an M7 wire of its own net
Drop             worst and average over the supply pins of every instance, in mV and in % of 0.63 V
================ ==================================================================================

The macros' Liberty is one typical view, so their power is the same as sign-off's, and the
limits' figure is added to it as sign-off adds it. Sign-off differs in three ways. It times the
routed and extracted layout with TT Liberty at the workload's activity, its drop is a share of the
typical supply of 0.70 V, and it sets the kit's sheet resistances on every layer. Release 1.1 drew
139.26 mW at sign-off against 144.15 mW here, so supply and power alone make the estimate
0.70 / 0.63 x 144.15 / 139.26 = 1.15 times sign-off's drop.

The limits' figure goes into each macro as leakage, in a copy of its Liberty in the report's
folder. ``set_pdnsim_inst_power`` can't be used for it in this OpenROAD: its solver adds the power
given to the timer's own (a macro set to its own Liberty power drew twice its current, 29.2 against
15.0 mV at worst), while the total that it prints treats it as a replacement. The router writes a
database schema that this OpenROAD can't read (0.139 against 0.129), so the report reads the DEF.
It also reads the SS libraries and the functional constraints itself, since the timer's power
analysis crashes (signal 11 in ``Power::findActivity``) under the two modes of ``flow/setup.tcl``.

Layouts
-------

The compact derivative is the shipped outline B of the run record Floorplan study of the
compact derivative. Outline A is the plan's, whose placement was replaced while this study ran,
and C is the floor of that study (``build/trial_C``). The feed points of A and B are those of
``signoff/hj_slice_compact.power.toml``, since both cores start at the same origin and the lattice
keeps 20 and 15 points on either. C's were written by ``scripts/power_sources.tcl`` from its own
placed DEF at the same pitch, every point within 4 nm of its lattice place. The track shares are
from ``scripts/check_grid_tracks.tcl`` (``make report-grid-tracks``) on the same placed DEFs.

=============== ================= ========== ===== ===== ===== ===== =====
Layout          Core, um          Pitch, um  VDD   VSS   M5 %  M6 %  M7 %
=============== ================= ========== ===== ===== ===== ===== =====
Release 1.1     213.570 x 152.550 40         20    15    16.5  34.5  24.9
Compact, A      197.154 x 139.590 36         20    15    18.4  31.1  27.7
Compact, B      194.886 x 137.970 36         20    15    18.2  31.1  27.7
Trial C         192.240 x 136.080 36         20    15    18.4  31.2  27.7
=============== ================= ========== ===== ===== ===== ===== =====

M5 and M7 take a tenth more of their tracks at 36 um than at 40 um, as the strap pitch gives. M6
takes less, because each feed row has lost its outermost band strap on both sides (below).

Results
-------

======================== ======== ====================== ====================== =============
Layout                   Power,   VDD worst, average     VSS worst, average     Per point,
                         mW       mV (% of 0.63 V)       mV (% of 0.63 V)       VDD, VSS, mA
======================== ======== ====================== ====================== =============
Release 1.1              144.15   17.59 (2.79%), 7.19    28.15 (4.47%), 10.37   11.44, 15.25
Compact, A               143.93   20.39 (3.24%), 8.52    20.81 (3.30%), 11.21   11.42, 15.23
Compact, B               142.49   21.62 (3.43%), 8.24    20.71 (3.29%), 11.18   11.31, 15.08
Compact, B, third band   142.49   20.38 (3.23%), 7.77    19.48 (3.09%), 10.64   11.31, 15.08
Trial C                  144.68   18.77 (2.98%), 8.61    25.33 (4.02%), 11.86   11.48, 15.31
======================== ======== ====================== ====================== =============

The current per point is the rail's current (power over 0.63 V) shared evenly, 226 to 230 mA in
all. The worst pins are these::

    release 1.1  VDD u_desc_bank2.u_ram (159.508, 94.032)   VSS rebuffer896 (12.528, 154.440)
    compact, A   VDD output2385 (199.071, 45.630)           VSS rebuffer768 (23.760, 141.480)
    compact, B   VDD u_desc_bank2.u_ram (150.148, 79.440)   VSS u_bucket_bank0.u_ram (15.176, 22.944)
    trial C      VDD output2542 (194.130, 45.630)           VSS rebuffer1022 (32.670, 137.700)

Outline A's figures came from an earlier form of the script, which gave the limits' figures
through ``set_pdnsim_inst_power``. Since the solver adds that power to the Liberty power, the sum
injected was the same, and the power and currents above are that sum.

Against sign-off
----------------

Release 1.1's worst VDD pin is the same in both: 17.59 mV here against sign-off's 15.61 mV
(2.23% of 0.70 V), 1.13 times. Sign-off's worst VSS point (17.10 mV, 2.44%) lies in the north-west
corner, at ``FILLER_559_180`` (11.934, 153.360), and so does the estimate's, at 28.15 mV. The rows
of that corner end at x = 12.852 um, and each reaches the grid through a single VSS via stack, on
the M5 strap at x = 7.874 um. The placement crowded ten write-data buffers of the chain banks
(``rebuffer*``, 7 to 8 uW each at sign-off and about 9 uW here) into the top four of those rows,
which the later stages spread over the top fourteen, so this corner reads 1.65 times sign-off's
figure. Away from it the VSS estimate is 1.14 times sign-off's (18.99 against 16.62 mV
at ``u_desc_bank1.u_ram``). Pin by pin, the estimate is 1.21 (VDD) and 1.19 (VSS) times sign-off's
at the median, and between 1.09 and 1.38 for 90% of the pins. It is highest over the dense logic
south of the core's centre, because the cells draw 14.69 mW here against 10.02 mW at
the workload, while the macros' Liberty power agrees (83.86 against 83.63 mW).

To read a placed figure as sign-off would give it, divide its mV by 1.13 (VDD) or 1.14 (VSS) and
by 7 for the share of 0.70 V. Sign-off's own figures for release 1.1 become 2.75% (VDD) and 3.02%
(VSS) of 0.63 V at the same power.

============================= ============== ============== =====================================
Layout                        VDD, % of      VSS, % of      Note
                              0.70 V         0.70 V
============================= ============== ============== =====================================
Release 1.1, sign-off         2.23           2.44           routed
Compact, A                    2.58           2.60           VSS at a top-row buffer
Compact, B                    2.74           2.59
Compact, B, third band        2.58           2.44
Trial C                       2.38           2.2 to 3.17    VSS at a buffer by the top edge,
                                                            beside an M5 strap that ends 1 um
                                                            short, and 2.72 at
                                                            ``u_bucket_bank0``
============================= ============== ============== =====================================

By this reading the derivative's outline B keeps within the 3% limit on both rails and misses the
2.5% aim on both, by 0.24 points on VDD and 0.09 on VSS. At 0.63 V and SS power it reads 3.43%
and 3.29%, where release 1.1 reads 2.79% on VDD.

The lost band strap
-------------------

Each feed row is meant to carry three M6 straps of 0.544 um on each side, 0.704 um apart. At a
strap pitch of 5.143 um the outermost one (2.112 um off the row) would stand 43 nm from the next
0.288 um core strap of the other net, against 329 nm at 40 um, and pdngen leaves it out without a
warning. Every layout at 36 um has 4 band straps a row instead of 6, which is why its M6 share is
31.1% and not the 38% that the pitch would give.

Outline B's grid was rebuilt by OpenROAD's pdngen on its placed DEF, once with ``flow/pdn.tcl`` as
it stands, which gave the same 21.62 and 20.71 mV, and once with the outermost band strap 0.288 um
wide, which keeps 0.171 um from the core strap. That third band took the drop down by 1.24 mV on
VDD and 1.23 mV on VSS, and the M6 share up to 35.6%, as the row "Compact, B, third band" shows.
``flow/pdn.tcl`` itself is unchanged.

Sign-off on the first routed layouts
------------------------------------

Sign-off's drop was then read on the first routed layouts, each a whole run of
``signoff/hj_slice_compact.toml`` (``--out build/so_A``, ``so_B36`` and ``so_p34``; the last with
its own feed points in a copy of the configuration), at TT with the workload's power, as a share of
0.70 V:

======================= ========== ============= ====== ====== ====== ============ ============
Layout                  Pitch, um  Feed points   M5 %   M6 %   M7 %   VDD          VSS
======================= ========== ============= ====== ====== ====== ============ ============
Release 1.1             40         20 + 15       16.5   34.5   24.9   2.23%        2.44%
Outline A               36         20 + 15       18.4   31.1   27.7   2.55%        2.63%
Outline B               36         20 + 15       18.2   31.1   27.7   2.75%        2.67%
Outline B, shipped      34.02      24 + 20       19.3   34.2   29.5   1.98%        2.21%
======================= ========== ============= ====== ====== ====== ============ ============

At 36 um both outlines missed the aim of 2.5% per rail on both rails, within the 3% limit. The
pitch was set to 34.02 um, just above the 34.006 um at which pdngen's least M5 strap pitch of
4.858 um stops the grid (PDN-0175 at 34 um). The core then holds 24 VDD and 20 VSS points, the VSS
rows four instead of three, and the drop falls to 1.98% and 2.21%. M7 takes 29.5% of its tracks,
within 30%. At this strap pitch of 4.86 um the outermost band strap of each feed row would overlap
the other net's core strap (by 98 nm), and the narrower strap tried above would still stand under
0.144 um from it, so the feed rows carry two band straps on each side
(``FEED_ROW_STRAPS = 2``), which is what pdngen built at 36 um as well. The shipped layout's
drop is that of the derivative's own release run (run record Release 3.0).

Not checked
-----------

The solver's layer resistances were not read out: the technology LEF gives none, and the match
with sign-off within 1.13 to 1.21 times, against 1.15 from supply and power, is the only check on
them. The clock trees, their power, and the cells that the later stages add or move are missing
from every placed figure. The third band strap at 36 um was not run through DRC or global
routing, and no pitch between 34.02 and 36 um was tried.
