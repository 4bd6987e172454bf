Early sign-off of the constraints
=================================

The early sign-off run on the placed DEF passes lock, placement (taps), constrained and
exceptions, and fails six items of the sdc check. Each failing item names ports that the
constraints drive, load or budget but that the locked limits give no ``[[timing.port]]`` entry:

- ``driver/func``: ``clk``, ``pclk``, ``rst_n``, ``presetn`` and ``scan_in[15:0]``.
- ``load/func``: ``scan_out[15:0]``.
- ``input_delay/shift``, ``output_delay/shift``, ``driver/shift``, ``load/shift``: every port, since
  the limits' port entries hold for ``func`` alone.

A second run without those drivers, loads and shift delays failed the same sdc items the other
way (``no set_driving_cell for both edges, min and max``), and failed constrained in shift with
116 inputs and 325 outputs that had no delay. The constraints therefore keep a driver on every
input, a load on every output and delays on every port in both modes, and the items stay open
until the limits cover these ports in both modes.

From the report::

    PASS  constrained  19 of 19 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 89 s
    FAIL  sdc          15 of 21 items passed, 90 s
            fail driver/func: clk, pclk, presetn and 17 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The shift budgets in the constraints (610, 420 and 2,000 ps as in func, and 2 ns on the scan
ports) are a proposal: the specification gives none for that mode.
