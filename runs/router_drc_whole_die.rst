Router's design rule check over the whole die
=============================================

OpenROAD's ``drt::check_drc`` was run over the whole die of three final DEFs, each read back through the seven-metal technology LEF with ``scripts/check_router_drc.tcl`` (``make router-drc``): release 1.1, the 1.2 GHz grade's base and release 2.1's change on that base. It reports 143, 162 and 162 markers, where the flow's routing and repair stages had ended with none. Every one of them is an artefact of the checker's windows, and the shapes in the DEF and the GDS break no rule at those places.

Cause
-----

The checker works in windows of seven global routing cells (3.99 um with the DEF's 0.57 um cells) and misses metal along lines that far apart. All 467 markers lie within 50 nm of a line at x or y = 1.995 + 3.99 k um, although bands of that width cover about 5% of the die, and the lines move when the cell size does. In the grade's base, net ``net1637`` runs on M3 at x = 41.913 um from a V3 via at y = 50.796 um to a V2 via at 50.841 um (``NEW M3 ( 41913 50796 ) ( * 50841 )`` in the DEF). The checker reports the stretch between the two via landings, which that wire fills, as a gap::

    violation type: Metal Spacing
        srcs: net:net1637
        bbox = (41.9040, 50.8130) - (41.9220, 50.8270) on Layer M3

Of the 467 markers, 201 lie wholly on metal in the GDS. The others mark a configuration that the LEF allows, such as a line end under a wire on the next track at the layer's 18 nm spacing.

The markers follow the windows and not the layout:

======================================================================= ======= ========================
Run of the grade's base                                                 Markers At the places of the 162
======================================================================= ======= ========================
final DEF, routing cell 0.57 um (the DEF's own grid)                    162     162
the same in 24 tiles of 40 um, or from a box corner at 0.57 or 1.995 um 162     162
final DEF, routing cell 0.60 um                                         109     2
final DEF, routing cell 0.50 um                                         161     0
route stage's DEF, before repair, fill and the GDS                      162     162
a box of 2 um by 13 um around the column at x = 41.9 um                 0       0 of the 14 there
the same box 4 um wide                                                  14      14
======================================================================= ======= ========================

Release 1.1 gives 97 markers at 0.60 um, 7 of them at the places of its 143, and the change gives 109 with 2. Those few lie near window lines of both grids. The router's own checker, which checks the die as one window, finds no marker on any of the three DEFs, on the grade's route, repair and final databases, or on the databases of both changes. It finds the one violation that detailed routing left in the route stage of the layout that release 1.1 changed (a V4 cut spacing, which the repair stage routed again), and a wire put 4 nm beside ``net1637`` (Metal Spacing, Short and off-track markers). The grade's routed database holds the seven-metal LEF's rules exactly, and the router holds every spacing, end-of-line, corner and width statement of M1 to M7, so neither the LEF nor anything that the DEF does not carry back explains the markers. No stage after detailed routing adds any, since the route stage's DEF already gives the same 162.

The 18 markers that the region check of release 2.1 found in the base (run record Metal-only change of release 2.1, section How it was routed) are among these, and the change leaves the 162 exactly as they are.

Markers by rule and layer
-------------------------

Reports are in ``build/router_drc/rel11``, ``base`` and ``change`` (``drc.rpt``, ``check.log``).

===================== ===== =========== ==== ===========
Rule                  Layer Release 1.1 Base Release 2.1
===================== ===== =========== ==== ===========
Corner Spacing        M2    15          18   18
Corner Spacing        M3    2           7    7
Corner Spacing        M4    0           3    3
Corner Spacing        M6    2           1    1
Lef58EolKeepOut       M2    15          9    9
Lef58EolKeepOut       M3    47          50   50
Lef58EolKeepOut       M4    6           9    9
Lef58EolKeepOut       M5    15          7    7
Lef58EolKeepOut       M6    6           13   13
Lef58SpacingEndOfLine M2    0           2    2
Lef58SpacingEndOfLine M3    2           3    3
Lef58SpacingEndOfLine M4    1           3    3
Lef58SpacingEndOfLine M5    5           2    2
Lef58SpacingEndOfLine M6    1           3    3
Metal Spacing         M1    6           6    6
Metal Spacing         M2    2           2    2
Metal Spacing         M3    11          14   14
Metal Spacing         M4    0           2    2
Metal Spacing         M5    5           1    1
Metal Spacing         M6    1           2    2
Min Width             M5    1           4    4
Min Width             M6    0           1    1
Total                       143         162  162
===================== ===== =========== ==== ===========

What sign-off's deck says
-------------------------

Sign-off runs the platform's KLayout deck (``asap7.lydrc``). Rules that stock blocks break are not judged there (M1.S.2, M1.S.4-5, M1.S.6, and S.3 to S.5 of M4 to M7, among others).

======================== ======== ============================================================= ===========
Class                    Layers   Rules of the deck                                             Judged
======================== ======== ============================================================= ===========
Metal Spacing            M1       S.1 to S.5 (18 to 31 nm by edge length)                       S.1 and S.3
Metal Spacing            M2, M3   S.1 to S.5 (18 to 31 nm by edge length)                       all
Metal Spacing            M4 to M6 S.1 (24, 24, 32 nm) and S.2 (40 nm)                           all
Corner Spacing           M2, M3   S.6 (20 nm corner to corner)                                  all
Corner Spacing           M4, M6   none; S.3 and S.4 (tip to tip on the next track) come closest none
end of line (both kinds) M2, M3   S.2 to S.5                                                    all
end of line (both kinds) M4 to M6 S.2 (40 nm end to end), S.3 and S.4                           S.2
Min Width                M5, M6   W.1 (24, 32 nm) and W.5 (44 nm)                               all
======================== ======== ============================================================= ===========

The deck has no end-of-line keepout as such. It was run on clips of each GDS that reach 1.5 um around every marker (42, 43 and 42 clips). No judged rule fires more than 0.5 um inside a clip, where the cut edges cannot cause it, and within 0.2 um of a marker only the stock rules M4.S.5, M5.S.5 and V4.M5.AUX.2 fire. The deck's spacing rules on M2 and M3 leave out any error that touches both an edge of 36 nm or less and a longer one, as an error does where a minimum-width wire ends beside another. On a test layout, two minimum-width M3 wires 4 nm apart and two M2 wires 10 nm end to end passed, and only two 100 nm wide M3 shapes 4 nm apart gave M3.S.1. The deck's pass therefore says little about minimum-width wires. The GDS was also measured around each marker with KLayout against the LEF's values for width, spacing, corner spacing, end-to-end spacing and the corners of the end-of-line keepout, and no marker of the three layouts has a fault there (``build/router_drc/clips/*.geometry.txt``).

Verdict
-------

Every class in the table, on every layer and in all three layouts, is an artefact of the checker's windows. None is real, so no flow stage needs a change. Sign-off's routing check, which leaves out markers at the checker's tile edges, reported 0 rule violations on all three.

Use of the check
----------------

``make router-drc`` fails on any count other than ``ROUTER_DRC_EXPECTED`` (0 by default), so in an OpenROAD session it fails on these layouts::

    router_drc: total 162 markers in build/router_drc/base/drc.rpt
    router_drc: FAIL 162 markers where 0 are expected

A shipped layout is therefore judged in two ways (``make router-drc-shipped``, which ``make signoff`` runs on release 1.1, the base, the change and the compact derivative). The check runs once in the router's own session (``ROUTER_DRC_RUN`` set to the router's command line), which checks the die as one window and must report no marker. It then runs in OpenROAD at three global routing cell sizes, the DEF's 0.57 um, 0.50 um and 0.60 um (``make router-drc-windows``), and ``scripts/compare_router_drc.py`` fails on any marker that all three runs report at the same place, rule and layer, since a real fault stays where it is when the windows move. On the base the three runs give 162, 161 and 109 markers and none in all three; pairwise, 0.57 and 0.60 um share 2 and 0.50 and 0.60 um share 26. ``make router-drc-fails`` sees the check refuse a DEF with two M2 wires 12 nm apart end to end in both sessions (4 markers in OpenROAD, 3 in the router's, 1 Metal Spacing on M2 in each) and a report with a cut-off box line, and ``make router-drc-windows-fails`` sees the comparison refuse a marker that every run reports and an unreadable report. A whole-die call takes about 2 minutes on 4 threads in OpenROAD and 2 seconds in the router.

The compact derivative
----------------------

On the compact derivative's shipped layout (release run of commit a6d8457, run record Release 3.0) the router's session reports 0 markers, and OpenROAD reports 183, 120 and 121 at the three cell sizes, none in all three. The 183 at the DEF's own cells fall into the same classes as the others' (end-of-line keepout 105, metal spacing 29, corner spacing 26, end-of-line spacing 21, minimum width 2), so the derivative's flow makes no class of its own. In the same run release 1.1 gave 143, 153 and 97 and the base and the change 162, 161 and 109 each, none in all three, and 0 in the router's session. A first layout of the derivative at a 36 um feed pitch gave 144, 125 and 132.

Not checked
-----------

- Why the checker misses metal near its window lines was not traced in its source.
- Sign-off notes that its routing check holds the nets of the clock's non-default rule to the LEF's spacing and not to the rule's doubled spacing. That spacing was not measured here.
- The measurement of the GDS leaves out the 72 nm spacing beside wide M4 to M6 and every cut-layer rule. Neither checker reported markers of those kinds on the three layouts.
- The base of release 1.1 and its earlier stages were not checked with OpenROAD's checker.
- Release 1.1 and the change were checked at cell sizes of 0.57 and 0.60 um only, and the base also at 0.50 um.
