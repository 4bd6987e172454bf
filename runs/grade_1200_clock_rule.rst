Clock rule of the 1.2 GHz grade
===============================

Releases 1.0 and 1.1 route their clock nets under the default rule. The tree builder's non-default rule was dropped there because sign-off read the DEF against the kit's nine-metal technology LEF, whose reader stopped on a rule that the seven-metal stack gives widths for M1 to M7 only. The grade builds its trees with the rule on the upper half of each tree's levels (``CTS_NDR = half`` in ``flow/grade_1200.mk``, passed to the tree builder's ``-apply_ndr``), and its configuration hands sign-off the seven-metal technology LEF that the flow itself uses, with the cell LEFs, under [platform] ``lef``. The database route (``files.odb``) was not taken, since the router's database is not one that sign-off's reader opens.

The rule
--------

The final DEF defines one rule, ``CTS_NDR_0``, at the default width and twice the default spacing on every layer (M4 and M5 24 nm wide at 48 nm, M6 and M7 32 nm at 64 nm). Fourteen nets carry it: the ``clk`` and ``pclk`` port nets, ``clknet_0_clk``, ``clknet_0_pclk``, ``clknet_1_0__f_clk``, ``clknet_2_0__f_clk``, ``clknet_3_0__f_clk``, ``clknet_3_1__f_clk``, ``clknet_3_2_0_clk``, four of the 350 leaf nets (``clknet_leaf_0_clk`` to ``clknet_leaf_3_clk``) and one clock gate's output. The router wrote about 2 um of rule wire next to pins as taper (``DRT-9919``, ``DRT-9922``), where the double spacing does not fit.

What sign-off made of it
------------------------

Sign-off read the DEF with the rule through the seven-metal LEF without complaint, on the grade's third and fourth layouts. Its extraction, the timing checks of both modes at every corner (slack, clocks, electrical, corners, sdc, constrained, exceptions), LVS and the sampled DRC passed on the third layout, and the frozen check found ports, pins, pin order and outline equal to release 1.1's. Its routing check notes one limit of its own::

    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

So sign-off checks the clock nets against the default spacing only. The double spacing is the router's, and no check of the project or of sign-off confirms it on the routed nets.

The tree
--------

The grade's SDC limits the slew on every clock path to 60 ps (``set_max_transition -clock_path``), and the project's clock tree check judges every pin of both trees at SS, TT and FF. On the fourth layout (flow extraction, function mode):

====== ======== ================ =========== ======= =============================================
Clock  Corner   Mean insertion   Skew        Worst   Worst pin
====== ======== ================ =========== ======= =============================================
clk    SS       277.1 ps         22.8 ps     57.5 ps ``u_relink.desc_write_word[30]/CLK``
clk    TT       206.9 ps         15.6 ps     39.8 ps the same
clk    FF       166.9 ps         12.6 ps     31.1 ps the same
pclk   SS       118.0 ps         7.4 ps      41.3 ps ``clkbuf_0_pclk/A``
pclk   TT       86.3 ps          5.8 ps      30.0 ps the same
pclk   FF       68.6 ps          5.0 ps      24.8 ps the same
====== ======== ================ =========== ======= =============================================

Insertion is the mean rising arrival at the sinks (3,769 flops and 24 macros on ``clk``, 508 flops on ``pclk``), and skew is the spread of those arrivals. Every pin is within 60 ps at every corner, with 2.5 ps to spare at SS on a leaf of ``clk``. The tree was built to the releases' targets (``CTS_MAX_SLEW`` 60 ps, ``CTS_MAX_SKEW`` 25 ps), which the tree builder aims at on register pins with a margin of its own. A later analysis found that the tree builder had read the SDC's limit and aimed the leaves at 54 ps (run record Clock tree of the 1.2 GHz grade).
