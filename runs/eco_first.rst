First ECO rounds on the routed block
====================================

The ECO stage extracts the routed wires (or reads sign-off's parasitics from ``ECO_SPEF_DIR``),
locks every placed cell, repairs setup and hold, legalizes only the new and resized cells,
removes the wires of every net on them and routes those nets again before filling the rows.

Its first round used the 15 ps hold margin of the earlier stages. On extracted wires the worst
hold at FF was +10.4 ps, and many endpoints lay under 15 ps, so the round added 1,494 hold
buffers and routed 2,978 nets again, for a hold slack that sign-off had already passed at +8 ps. The stage now keeps
5 ps of hold margin (``ECO_HOLD_MARGIN``).

From the latest round, on the layout of the last sign-off::

    before: ff setup 161.5 ps, hold 10.6 ps, shift hold 10.6 ps
    eco: 81 nets to route again
    after: ff setup 161.4 ps, hold 11.8 ps, shift hold 11.8 ps

================================ =============== ===============
Figure                           Margin 15 ps    Margin 5 ps
================================ =============== ===============
Hold buffers added               1,494           43
Nets routed again                2,978           81
Router violations at the end     0               0
Worst hold slack at FF, after    +16.1 ps        +11.8 ps
Run time                         26 s            44 s
================================ =============== ===============

The two rounds ran on different netlists. Their output in ``build/hj_slice/eco/`` is not taken
further: the final stage reads the routed database, and sign-off was not run on an ECO result.
