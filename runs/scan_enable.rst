Settling time of scan_en
========================

``scan_en`` is held constant in both modes, so sign-off times no path from it. The test sequence
still needs to know how long a change of ``scan_en`` at the block's pin takes to settle at the
4,275 scan flops (SE of the SDFH cells) and the 20 clock gates (SE of the ICG cells) before the
next clock edge. ``make scan-enable-report`` reads this from the final layout, one OpenROAD
session for each of SS and FF, with scripts/report_scan_enable.tcl.

The layout is release 1.0's, rebuilt from commit 13bf4bc with later document commits on top, and
``git log -1 --format=%h`` gave e42b89f when the report ran. The commits after 13bf4bc add
documents and the ECO patch and script, none of which the final stage reads, and the final
stage's inputs.sha256 checked out against the work tree. The inputs were
build/hj_slice/final/hj_slice.def and hj_slice.spef, the one extraction that the final stage
writes for both corners.

Conditions
----------

The session reads the function-mode SDC with the clock tree taken as built, so both clocks are
propagated and their paths from the ``clk`` and ``pclk`` pins are timed through the tree. The
constant on ``scan_en`` is lifted and the port gets the sign-off driver of the scan ports,
BUFx4_ASAP7_75t_L, with a 0 ps edge at its input and no input delay, so arrivals count from the
change at the pin. The SDC's derates stay in, so ``scan_en`` arrives late (1.05) and the clock
early (0.95), as in a setup check.

For each enable the settling time is the arrival of ``scan_en`` plus the setup time of the pin,
less the clock's arrival at the cell's clock pin, both counted from the port. The largest over the
enables of a clock is the time that the tester must leave between a change of ``scan_en`` and the
next edge of that clock at the block's pin. The clock uncertainty is not included. Each figure is
the worse of a rising and a falling ``scan_en``. The period does not enter the figures, and a run
with the shift-mode SDC (``SCAN_ENABLE_SDC=constraints/hj_slice.shift.sdc``) gave the same ones.

The script follows the tree of ``scan_en`` from the port through buffers and inverters and stops
unless it reaches every SE pin of the SDFH and ICG cells behind an even number of inverters. On
this layout it reached all 4,295 enables over 141 nets, 64 of them behind inverters, an even
number on each path (the first is rebuffer1416, an INVx1), and nothing else.

Results
-------

SS, 0.63 V, 100 C:

========================= ============ =====================================
Figure                    Value        Pin
========================= ============ =====================================
slew at the port          45.8 ps      ``scan_en``
latest arrival            1,240.0 ps   ``u_pack.read_pointer[2]$_SDFFE_PP0P_/SE``, rising
worst slew                205.9 ps     ``u_desc.read_bucket[7]$_DFF_P_/SE``, rising
settling before ``clk``   1,089.8 ps   ``u_pack.g_slot[0].entry[1]$_DFF_P_/SE``, rising
settling before ``pclk``  947.0 ps     ``u_regs.mask[11]$_DFFE_PP_/SE``, rising
========================= ============ =====================================

FF:

========================= ============ =====================================
Figure                    Value        Pin
========================= ============ =====================================
slew at the port          22.7 ps      ``scan_en``
latest arrival            669.8 ps     ``u_pack.read_pointer[2]$_SDFFE_PP0P_/SE``, falling
worst slew                143.7 ps     ``u_regs.read_data[8]$_SDFF_PP0_/SE``, rising
settling before ``clk``   587.3 ps     ``u_pack.g_slot[0].entry[1]$_DFF_P_/SE``, falling
settling before ``pclk``  526.8 ps     ``u_regs.mask[11]$_DFFE_PP_/SE``, falling
========================= ============ =====================================

The settling figures break down as follows (in ps):

======= ======== ========= ====== ======= =========
Corner  Clock    Arrival   Setup  Clock   Settling
======= ======== ========= ====== ======= =========
SS      ``clk``  1,239.5   46.5   196.1   1,089.8
SS      ``pclk`` 1,001.3   44.3   98.6    947.0
FF      ``clk``  669.4     34.7   116.8   587.3
FF      ``pclk`` 551.3     33.6   58.1    526.8
======= ======== ========= ====== ======= =========

At SS the settling time before ``clk`` exceeds the function-mode period of 938 ps, so a capture
at the function-mode rate cannot follow a fall of ``scan_en`` in the next ``clk`` cycle. In shift
mode, at 10 ns, it takes about a tenth of the period. The worst ``clk`` case was read again with
``report_checks -format full_clock_expanded``: 1,239.5 ps of arrival, 46.5 ps of library setup
time, and the clock at the flop's CLK 196.1 ps after the edge at the pin, through the clock gate
``u_pack.g_slot[0].u_slot_gate.u_icg``.

The same report on the layout of release 1.1 (the status copy change, whose two new flops sit on
the scan enable net of their chain neighbour), with ``SCAN_ENABLE_LAYOUT``, both
``SCAN_ENABLE_SPEF_*`` and ``SCAN_ENABLE_FOLDER`` set to build/hj_slice_eco/layout/ and
build/hj_slice_eco/scan_enable, reached 4,297 enables and gave the same pins and figures within
0.1 ps: 1,089.9 ps before ``clk`` and 946.9 ps before ``pclk`` at SS, 587.3 ps and 526.7 ps at FF.

Commands
--------

The report, with its logs in build/hj_slice/scan_enable/SS.log and FF.log, took 1.1 minutes
with the two corners side by side, one thread each::

    make scan-enable-report

The target stops if the DEF or the SPEF of a corner is missing, and if a log lacks any of the
expected report lines. It was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``SCAN_ENABLE_LAYOUT`` set to a copy of the final DEF whose ``scan_en`` net keeps the port
       only
     - ``FAIL 4295 of 4295 scan and test enables are not driven from scan_en`` at both corners,
       each expected line reported missing, exit 2
   * - ``SCAN_ENABLE_SPEF_FF`` set to a file that does not exist
     - ``no FF parasitics``, exit 2
   * - ``SCAN_ENABLE_LAYOUT`` set to a file that does not exist
     - ``no layout``, exit 2

A first copy of the DEF, with only ``( PIN scan_en )`` taken out of the net, still passed with the
full figures, because the DEF's PINS section joins the port to its net as well. That copy was not
a disconnected input.

Not checked
-----------

- The TT corner, and crosstalk on the tree of ``scan_en``.
- The early side: how soon after a clock edge ``scan_en`` may change (hold and removal at the
  enables), which needs the earliest arrivals.
- The clock uncertainty and the jitter of the tester's clocks, which the sequence must add.
- The wire and driver in the chip ahead of the block's pin, beyond the BUFx4 assumed there.
