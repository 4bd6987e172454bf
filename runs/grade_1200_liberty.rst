Liberty models of the 1.2 GHz grade
===================================

The block's hand-off views hold one Liberty model for each corner and mode (``hj_slice_<corner>_<mode>.lib``, SS, TT and FF in ``func`` and ``shift``), written by the timer from the final layout. ``scripts/compare_liberty.py`` reads the grade's models and release 1.1's, and lists every port's pin capacitance and every arc at the first and the middle entry of each table, with the difference grade minus release 1.1. An arc is a timing group of a pin, by related pin, timing type (``rising_edge``, ``setup_rising``, ``hold_rising``, the clock tree paths, minimum period and pulse width) and table, which gives the edge at the pin. The writer gives the early times of a clock-to-output arc a group of their own, marked by an ``sdf_cond``, and the comparison keeps them apart. The script fails on a missing model, a port, arc or table in one model only, and a group or statement that it does not read.

The grade and release 1.1 have the same 483 signal ports and the same arcs in all six models, 47,622 figures in each comparison.

Models compared
---------------

Release 1.1's models were written again from the layout that ``make eco-gds`` rebuilt, and equal the released models byte for byte. The grade's models were written from an earlier final database of the grade (DEF sha256 ``58a482fa``, 253.2 ps of ``clk`` insertion at SS), which is not release 2.0's layout, and they are compared below beside release 2.0's own models (layout DEF ``7929cd62``, 277.1 ps), copied from the clean run of commit 60397e0. Run record Clock tree of the 1.2 GHz grade describes both layouts.

Mean difference in the function mode, late arcs at the first entry of each table (zero input slew, least load):

================================== =========================== ===========================
Arcs                               Release 2.0, SS / TT / FF   Earlier layout, SS / TT / FF
================================== =========================== ===========================
``clk`` tree, latest path          +50.6 / +38.4 / +28.6 ps    +28.5 / +23.3 / +18.0 ps
``clk`` tree, earliest path        +52.5 / +36.8 / +30.5 ps    +33.5 / +21.2 / +16.9 ps
Clock to output from ``clk``       +51.9 / +38.3 / +30.5 ps    +30.3 / +23.2 / +19.3 ps
Setup to ``clk``                   -51.0 / -37.0 / -29.0 ps    -45.2 / -30.8 / -22.4 ps
Hold to ``clk``                    +42.4 / +31.2 / +23.8 ps    +30.0 / +21.4 / +16.0 ps
``pclk`` tree, latest path         -1.7 / -1.2 / -0.8 ps       -0.2 / -1.1 / -1.2 ps
Clock to output from ``pclk``      -9.2 / -5.6 / -3.5 ps       +0.5 / +0.2 / +0.2 ps
Setup to ``pclk``                  +2.0 / +0.8 / +0.4 ps       +2.5 / +1.0 / +0.5 ps
Hold to ``pclk``                   -2.6 / -1.7 / -1.1 ps       +0.5 / 0.0 / -0.4 ps
Minimum period of ``clk``          -42.0 / -15.0 / -4.7 ps     -86.4 / -43.0 / -25.3 ps
Minimum period of ``pclk``         -340.0 / -248.0 / -196.0 ps +39.7 / +34.3 / +33.0 ps
Minimum pulse width of ``clk``     +17.9 / +9.5 / +4.0 ps      +11.0 / +5.7 / -0.1 ps
Output slew from ``clk``           -0.2 / -0.1 / -0.1 ps       -0.1 / -0.1 / -0.1 ps
Input pin capacitance              -0.11 fF                    -0.07 fF
================================== =========================== ===========================

The ``shift`` models differ from release 1.1's by the same amounts within 2.5 ps. By port group, release 2.0 against release 1.1 at SS:

=============================== ================================ =============================================
Ports                           Arc, rising                      Difference, mean and range
=============================== ================================ =============================================
tuple inputs (66)               setup to ``clk``                 -51.6 ps, -80.6 (``s_tuple_tvalid``) to -44.7
tuple inputs (66)               hold to ``clk``                  +43.1 ps, +38.9 to +50.9
``m_match_tready``              setup, hold to ``clk``           -67.8 ps, +31.0 ps
``s_tuple_tready``              clock to output                  +57.3 ps
match outputs (290)             clock to output                  +51.4 ps, +18.2 to +70.6
scan outputs of ``clk`` (14)    clock to output                  +57.9 ps, +6.4 to +128.3 (``scan_out[5]``)
APB outputs (34)                clock to output from ``pclk``    -8.2 ps, -55.2 (``apb_prdata[0]``) to +37.9
APB inputs (49)                 setup to ``pclk``                +2.9 ps, -57.9 to +90.3 (``apb_paddr[10]``)
=============================== ================================ =============================================

Where the differences come from
-------------------------------

The models carry the block's own delays from and to its pins. The ``clk`` tree's insertion enters them whole. The clock tree paths of ``clk`` grow by 47.7 ps (latest, rising, SS) from 207.1 to 254.7 ps in release 2.0, close to the 45.9 ps that the layouts read. A clock-to-output arc is the insertion to the launching register plus its path to the pin, so it grows by about the same amount. A setup arc is the path from the pin less the insertion to the capturing register, and falls by it, and a hold arc rises by it. The rest of each arc is the new netlist's own path. The tuple inputs' rising setup arcs fall 51.6 ps, 3.9 ps more than the tree path grew, and those of the earlier layout fall 45.0 ps where its tree path grew 26.2 ps, since its input paths are about 19 ps faster. The ``pclk`` tree is unchanged within 2.3 ps, so the APB arcs move only with the new netlist and placement of the register file's logic, by up to 90 ps on single pins and less than 10 ps on the mean. Their budgets of 2.0 ns leave those paths untightened by repair.

The period and the port budgets are not in the arcs. They reach the chip through the integration SDC written beside the models (542 and 373 ps on the grade's reference pin). The minimum period of ``clk`` is the block's slowest internal path, 843.8 ps at SS in release 1.1 and 801.8 ps in release 2.0, within its 833 ps. That of ``pclk`` belongs to a path that the 5 ns period leaves slack by several nanoseconds, and it moves by hundreds of picoseconds from layout to layout (994.9, 654.9 and 1,034.7 ps at SS).

The minimum pulse width of ``clk`` grows with the stages of the tree, whose rising and falling delays differ at each buffer, to 101.3 ps (falling, SS) in release 2.0 against 79.5 ps, well inside half the period (416.5 ps).

Pin capacitances change with the new netlist and placement. The mean over the 284 inputs moves by 0.11 fF, and the tuple and APB inputs stay within 0.5 fF. The ``clk`` pin falls from 11.84 to 4.08 fF at SS, because the grade's root buffer sits next to the port where release 1.1's port drove 81.2 um of wire to its root buffer at the core's center. ``scan_en`` falls by 3.88 fF and ``m_match_tready`` rises by 2.62 fF. In the earlier layout ``apb_pwdata[0]`` rises by 8.99 fF.

The two layouts of the grade differ from each other by 22.1 ps in the ``clk`` tree's latest path at SS, and their clock-to-output arcs by 21.6 ps on the mean, so a rebuild of the grade moves its models by that much.

Commands
--------

Release 1.1's views were written with ``make views`` and the folders given, because ``make eco-views`` passes its own ``VIEWS`` to the inner make and would write into build/hj_slice_eco/views. ``analysis-views-base`` and ``analysis-views-grade`` of ``mk/analysis.mk`` run the same (when these ran, the file stood at the root and was named with ``-f``; the Makefile now includes it)::

    make views THREADS=4 VIEWS=build/analysis/views11 VIEWS_WORK=build/analysis/views11-work \
        VIEWS_FINAL=build/analysis/rel11/hj_slice VIEWS_STAGE_INPUTS=build/analysis/rel11/inputs.sha256
    make GRADE=1200 views THREADS=4 VIEWS=build/analysis/views20 VIEWS_WORK=build/analysis/views20-work \
        VIEWS_FINAL=build/analysis/grade20/hj_slice VIEWS_STAGE_INPUTS=build/analysis/grade20/inputs.sha256
    make compare-liberty
    make compare-liberty ANALYSIS_GRADE_VIEWS=build/analysis/views20_release \
        LIBERTY_FOLDER=build/analysis/liberty_release
    make compare-liberty-fails

build/analysis/rel11/ holds a copy of the rebuilt layout of release 1.1. ``compare-liberty`` writes every figure to ``figures.tsv`` and its summary to ``summary.txt`` in its folder::

    compare_liberty: 47622 figures compared, new minus base, in build/analysis/liberty_release/figures.tsv
    compare_liberty:    -340.02 ps  minimum period on pclk, ss func and shift, pclk fall_constraint
    compare_liberty:    +130.20 ps  clock-to-output from clk, ss func and shift, scan_out[5] cell_fall
    compare_liberty: every port and arc in both views

``compare-liberty-fails`` gives the script a missing model, an arc renamed in one model and a group that it does not read, and each is refused::

    compare_liberty refuses the case missing: FAIL ss func: no new view build/analysis/liberty_cases/missing/hj_slice_ss_func.lib
    compare_liberty refuses the case arc: FAIL ss func: arc apb_penable pclk hold_falling late only in the new views
    compare_liberty refuses the case group: FAIL ss func: ... line 7515: unparsed group internal_power in pin

Release 2.1's models
--------------------

The views of release 2.1's base and of its changed layout, written by ``make signoff`` on the clean build of commit c5cd4a1, were compared with release 1.1's views of the same run (``make compare-liberty ANALYSIS_BASE_VIEWS=build/hj_slice_eco/views ANALYSIS_GRADE_VIEWS=build/hj_slice_1200_eco/views``, and the same with the base's views). Both find every port and arc of release 1.1 (47,622 figures). Mean difference from release 1.1, late arcs at the first entry, function mode, SS / TT / FF:

================================== =========================== ===========================
Arcs                               Release 2.0                 Release 2.1 (changed layout)
================================== =========================== ===========================
``clk`` tree, latest path          +50.6 / +38.4 / +28.6 ps    +21.0 / +16.8 / +11.3 ps
Clock to output from ``clk``       +51.9 / +38.3 / +30.5 ps    +25.0 / +17.6 / +13.6 ps
Setup to ``clk``                   -51.0 / -37.0 / -29.0 ps    -27.1 / -18.5 / -13.6 ps
Hold to ``clk``                    +42.4 / +31.2 / +23.8 ps    +13.8 / +10.3 / +7.8 ps
Clock to output from ``pclk``      -9.2 / -5.6 / -3.5 ps       -9.0 / -5.5 / -3.5 ps
Minimum period of ``clk``          -42.0 / -15.0 / -4.7 ps     -52.7 / -29.8 / -15.9 ps
Input pin capacitance              -0.11 fF                    -0.08 fF
================================== =========================== ===========================

The differences follow the same causes as release 2.0's. The ``clk`` arcs move with the tree's insertion, which on release 2.1's base is 13.7 ps longer than release 1.1's at SS in the clock tree comparison, against 45.9 ps for release 2.0, so clock-to-output rises and setup falls by about half as much as in release 2.0 (the models' tree path also counts the port's root buffer). The ``pclk`` arcs and the pin capacitances move with the new netlist and placement. The largest single differences are again the minimum period of ``pclk`` (-331.4 ps at SS), which depends on the APB side's worst internal path, and the clock-to-output of ``scan_out[5]`` (+124.2 ps at SS), whose chain ends on another flop after the new stitching. The changed layout's models differ from the base's by at most 0.1 ps in every mean, since the change adds ten gates inside the block and moves no port path.

Not checked
-----------

- The tables of the two models need not share their index values. At the first entry 16,128 of 19,464 points lie at another index in release 2.0 (the least load of an output is its own pin capacitance, which differs by up to 0.59 fF), and at the middle entry 5,504, some of them on templates of other lengths. The summary takes the first entries only, and ``figures.tsv`` gives both indexes of every point.
- The early clock-to-output groups are listed in ``figures.tsv`` and left out of the summary.
- Release 2.0's models were copied from its release run, not written again here.
- That the budgets do not enter the arcs was read off the figures, not from the timer's documentation.
