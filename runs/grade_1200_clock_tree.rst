Clock tree of the 1.2 GHz grade
===============================

The grade's ``clk`` tree reads 277.1 ps of mean insertion at SS on its final layout against 231.2 ps on release 1.1's, with about the same skew (22.8 and 21.8 ps). The extra 45.9 ps comes from the slew limit that the grade's constraints put on every clock path (``CLOCK_PATH_SLEW_PS``, 60 ps). The tree builder reads that limit with the constraints before it builds the trees and aims its leaves at 54.0 ps, 90% of the limit, where the releases' leaves aim at the 60 ps of ``CTS_MAX_SLEW``. To hold the tighter target it splits the trunk and the leaves into more and smaller stages. The non-default rule (``CTS_NDR = half``) adds 0.7 ps. The tree builder makes the same tree with or without the rule, and the routed rule wire is 6.5% of the tree's wire.

Layouts
-------

``scripts/report_clock_compare.tcl`` reads one layout a session through the seven-metal technology LEF, times it at SS, TT and FF with the layout's own SPEF, and walks each clock's tree from its port through buffers, inverters and clock gates. Insertion is the late rising arrival at the 3,793 sinks of ``clk`` (3,769 flops, 24 macros), as the project's clock tree check reads it, and the figures of both final layouts equal that check's.

The grade's layout first analysed, an earlier final database of the grade (DEF sha256 ``58a482fa``), is not release 2.0's. It was placed and routed before the flow of commit 2ffb893, from another placement, and reads 253.2 ps. The released layout (DEF ``7929cd62``, written by the clean run of commit 60397e0) was therefore analysed as well. Release 1.1's layout is the one that ``make eco-gds`` rebuilt (DEF ``d3d782f1``), equal byte for byte to the released one.

To separate the settings, the grade's clock, route, ECO and final stages were run again from copies of the placed databases of that clean run, in build/analysis/cts_trial/. Run with the grade's settings unchanged, they rewrote the released final DEF byte for byte, so each trial differs from the release only in the setting that it changes.

================================== ============ ============ ============ ========== ======== ==========
Layout                             Insertion SS Insertion TT Insertion FF Skew, SS   Levels   Buffers
================================== ============ ============ ============ ========== ======== ==========
Release 1.1                        231.2 ps     170.0 ps     135.6 ps     21.8 ps    4 to 6   290
Grade, released                    277.1 ps     206.9 ps     166.9 ps     22.8 ps    7 to 8   317
Grade, without the rule            276.4 ps     206.0 ps     165.9 ps     21.6 ps    7 to 8   317
Grade, limit hidden from the tree  207.0 ps     152.2 ps     121.7 ps     29.8 ps    3 to 4   191
Release 1.0's placement, limit     267.5 ps     199.0 ps     160.7 ps     17.4 ps    7 to 8   335
Grade, earlier layout              253.2 ps     189.1 ps     153.3 ps     21.0 ps    6 to 7   322
================================== ============ ============ ============ ========== ======== ==========

Levels count the buffers on the path from the port to a sink (the tree has no inverters, and its 20 ``ICGx2`` clock gates are not counted). "Limit hidden from the tree" builds the trees without ``CLOCK_PATH_SLEW_PS`` and then times the layout with it, and "release 1.0's placement, limit" gives release 1.0's placed database the limit alone, at its own period and without the rule. The tree of release 1.1 is release 1.0's, which the functional change left as it was (231.2 ps on both).

On release 1.0's placement the limit adds 36.3 ps, and the grade's netlist and placement add another 8.9 ps with the limit, so 36.3 + 8.9 + 0.7 = 45.9 ps. On the grade's own placement the limit is worth 70.1 ps, since without it the tree builder makes a shallower tree there than release 1.0's.

The tree
--------

============================ ===================== ===================== =====================
Figure                       Release 1.1           Grade, released       Limit hidden
============================ ===================== ===================== =====================
Sinks by level               4: 491, 5: 2,938,     7: 2,433, 8: 1,360    3 and 4
                             6: 364
BUFx16f, x12f, x8, x6f, x4   21, 29, 94, 137, 9    21, 61, 142, 85, 8    20, 60, 15, 95, 1
Wire of ``clk``              10,698.2 um           10,922.4 um           10,011.9 um
Of it under the rule         none                  709.8 um, 12 nets     820.1 um, 8 nets
Latest sink at SS            242.7 ps, 7 cells     283.5 ps, 9 cells     218.5 ps, 5 cells
Cells on that path           204.2 ps              250.0 ps              173.7 ps
Wires on that path           38.6 ps               33.5 ps               44.8 ps
============================ ===================== ===================== =====================

The extra 45.8 ps of the grade's latest path at SS lie in its two extra cells, and its wires are 5.1 ps faster. The rule wire of the released grade lies on M6 (316.9 um), M7 (278.8 um), M5 (72.4 um), M4 (40.7 um) and M3 (0.9 um). The trunk shows where the stages went. In release 1.1 the port drives 81.2 um of wire to the root BUFx16f near the center of the core, which drives two branch buffers, two leaf buffers and a clock gate. In the grade the root BUFx16f sits next to the port, 18.9 um of wire away, and drives a second BUFx16f near the center over 84.4 um, which drives one branch buffer and one leaf buffer over 128.3 um. The latest paths at SS, stage by stage, in ps::

    release 1.1  wire 22.8, BUFx16f 38.9, wire 8.1, BUFx6f 41.8, wire 3.0, BUFx6f 24.4, wire 0.1, BUFx8 24.7,
                 wire 0.2, BUFx12f 25.1, wire 2.9, ICGx2 24.4, wire 0.2, BUFx16f 24.9, wire 1.3
    grade        wire 8.6, BUFx16f 25.9, wire 8.4, BUFx16f 31.0, wire 7.6, BUFx12f 28.9, wire 2.2, BUFx8 37.9,
                 wire 2.3, BUFx8 30.8, wire 0.3, BUFx6f 18.4, wire 0.2, ICGx2 21.0, wire 0.2, BUFx16f 27.9,
                 wire 2.7, BUFx6f 28.2, wire 1.1

The tree builder states its leaf target in its log, 54.0 ps "set_max_transition or the libraries' limit" in the grade and 60.0 ps "-max_slew" in the releases. Release 1.1's tree, built to 60 ps and judged against no limit, reaches 59.4 ps at SS at its worst pin (``clkbuf_leaf_1_clk/A``, on the root buffer's net). The tree built with the limit hidden meets the limit on the final layout in the project's clock tree check, at 58.4 ps (SS), 46.2 ps (TT) and 42.5 ps (FF) on its worst pins, 1.6 ps inside it at SS.

The ``pclk`` tree is not affected: 117.3 ps at SS in release 1.1, 118.0 ps in the released grade and 111.3 ps with the limit hidden, at three levels in each.

On release 2.1's base
---------------------

The base of release 2.1 (run record Spare groups in the 1.2 GHz grade's base) is the grade built again from synthesis with its spare groups, with the same settings and the same limit. ``make report-clock-compare ANALYSIS_GRADE_LAYOUT=build/hj_slice_1200/final/hj_slice`` reads it against release 1.1's layout:

============================== ===================== ===================== =====================
Figure                         Release 1.1           Release 2.0           Release 2.1 base
============================== ===================== ===================== =====================
``clk`` insertion, SS          231.2 ps              277.1 ps              244.9 ps
Insertion, TT and FF           170.0, 135.6 ps       206.9, 166.9 ps       182.6, 147.7 ps
Levels (sinks at each)         4 to 6                7 to 8                6 to 8 (6: 3,291, 7: 500, 8: 2)
Buffers                        290                   317                   300
BUFx16f, x12f, x8, x6f, x4     21, 29, 94, 137, 9    21, 61, 142, 85, 8    21, 75, 136, 64, 4
Wire of ``clk``                10,698.2 um           10,922.4 um           10,869.6 um
Of it under the rule           none                  709.8 um, 12 nets     959.5 um, 20 nets
Latest sink at SS              242.7 ps, 7 cells     283.5 ps, 9 cells     253.2 ps, 7 cells
Cells and wires on that path   204.2, 38.6 ps        250.0, 33.5 ps        221.5, 31.7 ps
============================== ===================== ===================== =====================

The cause is the same: the tree builder aims the leaves at 54 ps under the limit, and its trunk again starts with a ``BUFx16f`` next to the port (9.7 um of wire) that drives a second ``BUFx16f`` 84 um away. On this placement the second one drives a branch buffer and a clock gate over 183 um, where release 2.0's drove one branch and one leaf buffer, and most sinks sit at six levels rather than seven, so the base's tree is 13.7 ps longer than release 1.1's at SS instead of 45.9 ps. On the latest path at SS the cells take 17.3 ps more than in release 1.1 (one ``BUFx8`` stage of 46.6 ps) and the wires 6.9 ps less. Register to register at SS the base has 44.9 ps of setup and 35.8 ps of hold, against release 1.1's 88.9 and 34.1 ps at its own period. The port margins of the base are in the run record Release 2.1.

At the ports and registers
--------------------------

The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), so the insertion itself cancels at the ports. What remains is where each port's register or clock gate sits against the mean, and the data paths, which each trial repaired and routed again. Margins at SS by ``report_port_margins.tcl``, with the flow's extraction:

============ ============ ================ ================ ================
Ports        Release 1.1  Grade, released  Limit hidden     Earlier layout
============ ============ ================ ================ ================
tuple in     662.4 ps     560.8 ps         571.2 ps         579.8 ps
tuple out    757.9 ps     650.0 ps         649.3 ps         637.4 ps
match in     590.3 ps     489.8 ps         452.7 ps         495.5 ps
match out    643.7 ps     549.4 ps         523.9 ps         549.7 ps
============ ============ ================ ================ ================

Release 1.1 is read at its budgets of 610 and 420 ps and the grade at 542 and 373 ps. With the same netlist and placement the shorter tree gives the tuple inputs 10.4 ps and takes 37.1 ps from the match input and 25.5 ps from the match outputs. Every port group still closes at its budget in each layout.

From register to register the released grade has 25.3 ps of setup at SS and 39.2 ps and 14.2 ps of hold at SS and FF. With the limit hidden it has 40.4, 36.6 and 13.5 ps, and with the limit on release 1.0's placement 86.5, 38.0 and 13.4 ps against release 1.1's 88.9, 34.1 and 12.5 ps. The deeper tree therefore costs the grade about 15 ps of internal setup at SS, and the data paths of the trial differ from the release's as well. At the chip the insertion is seen whole, in the clock-to-output, setup and hold arcs of the Liberty models and in the tree that must feed ``clk`` to the block (run record Liberty models of the 1.2 GHz grade).

Commands
--------

The targets stand in ``mk/analysis.mk``, which the Makefile includes (when these ran, the file stood at the root and was named with ``-f``)::

    make report-clock-compare
    make report-clock-compare ANALYSIS_GRADE_LAYOUT=build/analysis/grade20_release/hj_slice \
        CLOCK_COMPARE_FOLDER=build/analysis/clock_compare_release
    make report-port-margins MARGIN_LAYOUT=build/hj_slice_eco/layout/hj_slice.def \
        MARGIN_SPEF=build/hj_slice_eco/layout/hj_slice.spef MARGIN_FOLDER=build/analysis/port_margins/base
    CORE_PERIOD_PS=833 TUPLE_BUDGET_PS=542 MATCH_BUDGET_PS=373 CROSSING_BOUND_PS=833 CLOCK_PATH_SLEW_PS=60 \
        make report-port-margins MARGIN_LAYOUT=build/analysis/grade20_release/hj_slice.def \
        MARGIN_SPEF=build/analysis/grade20_release/hj_slice.spef MARGIN_FOLDER=build/analysis/port_margins/grade_release

``report-clock-compare`` gives the grade's session the figures of ``flow/grade_1200.mk`` (``ANALYSIS_GRADE_FIGURES``) and takes them from the base session. The report fails on a tree net without routed wire, a register that its tree does not reach and a corner at which no register is timed, and ``make report-clock-compare-fails`` sees it refuse the clock tree check's placed case::

    report_clock_compare refuses tests/cases/check_clock_tree: FAIL 2 nets of the clk tree have no routed wire, first clk

Each trial ran the stages on four threads in its own folder, with the settings of ``flow/config.mk`` and the grade's figures, one of them changed::

    FLOW_BUILD=build/analysis/cts_trial/g_half_none CTS_NDR=half (CLOCK_PATH_SLEW_PS unset) $(PNR_RUN) flow/clock.tcl
    (then flow/route.tcl, flow/eco.tcl and flow/final.tcl with the same settings)

The trials are ``g_half_60`` (the grade as released), ``g_none_60`` (without the rule), ``g_half_none`` (limit hidden) and ``r_none_60`` (release 1.0's placement with the limit). Each was read by ``report_clock_compare.tcl`` directly, with the SDC figures of its settings and ``CLOCK_PATH_SLEW_PS=60``.

Not checked
-----------

- The trials were not read by sign-off, and the tree with the limit hidden was judged by the project's clock tree check in function mode only. Its skew of 29.8 ps at SS is above ``CTS_MAX_SKEW`` (25 ps), as the check reads skew (late arrivals, derates included).
- The 90% share is read off the tree builder's targets (54.0 ps for 60 ps), not from its documentation. A limit seen by the tree builder at other values, or ``CTS_MAX_SLEW`` below 60 ps without the limit, was not tried.
- Clock power of the 317 buffers against 191 was not measured.
- The plan's section Speed grade of 1.2 GHz and the run record Clock rule of the 1.2 GHz grade state that the trees were built to release 1.1's targets. They were built to 54 ps at the leaves.
