Router violations at the macro pins
===================================

The first detailed route of the 52% floorplan ended with 612 violations after six rounds, 581 of
them on M4 (metal spacing, shorts and end-of-line keep-outs) along the pin edges of
``u_desc_bank1`` and ``u_desc_bank3``. The register files have a pin every 144 nm, three M4
tracks, and in the east macro of each pair, placed on the grid, every pin lay on the same M5
track, so the router stacked their vias on that track. The mirrored macros, whose pins fall
between two M5 tracks, showed none.

The east macro of each pair now stands 24 nm off the grid. Six violations were then left, M4
spacing between pairs standing 48 nm apart: the macros' M4 obstructions reach their edges, and
wide M4 needs 72 nm. Pairs now keep at least 72 nm between them.

From the router's reports::

    violation type: Metal Spacing  bbox = (61.0000, 112.1280) - (61.0560, 154.1280) on Layer M4
    [WARNING DRT-9910] 612 violations are left after 6 rounds; this layout does not close.
    route: 0 violations after detailed routing

==================================== ============ ================== ===================
Figure                               On the grid  East macro 24 nm   And pairs 72 nm
                                                  off the grid       apart
==================================== ============ ================== ===================
Router violations at the end         612          6                  0
Violations at the register files     581          0                  0
==================================== ============ ================== ===================

Sign-off's routing check, which runs the router's checker afresh, was not run here.
