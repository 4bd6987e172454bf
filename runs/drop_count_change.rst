Metal-only change of release 2.1
================================

Release 2.1 makes DROP_COUNT saturate at 0xFFFF (plan, section The change of release 2.1) as a metal-only change on the grade's base, with ``make GRADE=1200 eco-drop-count``. The layouts are those of commit b694c1b, whose flow the release commit keeps: the base of run record Spare groups in the 1.2 GHz grade's base, and the change made on its final DEF.

.. image:: ../doc/drop_count_change.png

The picture shows the counter's region with the ten spare gates taken in red: group 11 (lower right, at 64.1 to 69.6 um by 45.4 um) and group 09 (upper left, at 40.2 to 45.6 um by 57.2 um), 27 um apart on either side of the sixteen ``u_ctrl.drop_count`` flops, which lie within 50.2 to 61.0 um by 43.5 to 51.0 um.

The netlist change
------------------

The stage found the counter as the plan expects it, from the netlist and not from names of its gates: each of the 16 bits' next state comes from an ``AO32x1`` of the increment and the sum bit and of a hold term and the bit's own value (an inverter of its QN). The hold net ``_09694_``, driven by ``_19040_`` (``AO21x2``), reaches those 16 gates and nothing else; the increment is ``_09693_``. The change cuts ``_19040_/Y`` from ``_09694_`` onto a new net, and the spare ``AO22`` drives ``_09694_`` with hold | (increment & all ones).

=================== ============================================================================
Spare gate          Connections
=================== ============================================================================
spare_g11_nor4      QN of bits 3 to 0 (``_00780_`` to ``_00783_``) to ``drop_count_ones_3_0``
spare_g11_nor2_0/1  QN of bits 9, 8 and 11, 10 to ``drop_count_ones_9_8``, ``drop_count_ones_11_10``
spare_g11_nand4     the three nets above (one twice) to ``drop_count_not_full_11_8_3_0``
spare_g09_nor4      QN of bits 7 to 4 to ``drop_count_ones_7_4``
spare_g09_nor2_0/1  QN of bits 13, 12 and 15, 14 to ``drop_count_ones_13_12``, ``drop_count_ones_15_14``
spare_g09_nand4     the three nets above (one twice) to ``drop_count_not_full_15_12_7_4``
spare_g11_aoi22     both NAND4 outputs, each twice, to ``drop_count_full``
spare_g11_ao22      ``_09693_`` and ``drop_count_full``, ``drop_count_hold_raw`` twice, to ``_09694_``
=================== ============================================================================

The change touches 30 nets (``build/hj_slice_1200_eco/layout/touched.tsv``): 10 new nets, the 16 QN nets, the increment and the hold net, which gain a branch, and the tie nets ``spare_g11_low`` and ``spare_g09_low``, which lose the pins of the gates taken and are routed again. Each branch ends on an M3 or M4 wire of its net, 18 in all (15 on M3, 3 on M4), on the wire's last 0.09 um, and the one cut removed the hold net's M1-to-M2 via over ``_19040_/Y``.

The masks
---------

``make GRADE=1200 change-masks`` reads the two GDS files (``scripts/report_mask_changes.py``, polygons of every datatype compared, labels left out)::

    M1 added 47 removed 37 area 0.0000 um2 (19/0)
    V1 added 47 removed 37 area 0.0272 um2 (21/0)
    M2 added 212 removed 101 area 0.9633 um2 (20/0)
    V2 added 79 removed 10 area 0.0288 um2 (25/0)
    M3 added 312 removed 17 area 2.3886 um2 (30/0)
    V3 added 109 removed 0 area 0.0471 um2 (35/0)
    M4 added 169 removed 0 area 3.7158 um2 (40/0 40/251)
    V4, M5, V5, M6, V6, M7 added 0 removed 0
    base layers: unchanged (1/0 2/0 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 88/0 97/0 98/0 100/0 235/0)
    masks to remake: M1 V1 M2 V2 M3 V3 M4

The change re-makes the masks of M1 to M4 and V1 to V3. The M1 shapes added and removed are the landing pads of the V1 vias, inside the cells' pins, so M1's area does not change. Every base layer and M5, M6, M7, V4, V5 and V6 keep every shape.

How it was routed
-----------------

Five layouts of the change decided the method, the first two on earlier bases of the same flow.

============================================= ==========================================================
Attempt                                       Result
============================================= ==========================================================
P and Q across the groups, as the plan gave   the far group's NOR4 drove the near NAND4 over the gap:
                                              368 ps of slew at SS against 320 ps
each group detects eight bits, one net        slews within limits; branches ending on the counter gates'
between them; branches end on cell pins       pins left 8 end-of-line violations on M2 beside the
                                              existing vias, which the base lacks
the same, branches end on a scratch block     no violation that the base lacks in the change's region;
pin over 0.2 um of the nearest M3 or M4 wire  on the final base, sign-off's extraction found one net
                                              (``_00789_``) with partial parasitics, where the branch
                                              ran along the wire over 81 nm and drew a second wire on it
a square pin of the wire's width at its end   two branches left unrouted
the last 0.09 um of the nearest wire          sign-off's parasitics, routing and frozen checks pass
============================================= ==========================================================

In the scratch session every drawn wire is held as special wiring. A net that gains a branch is not made special: its wires stay in the router's view as its own shapes, and its other pins are let go, so that the router routes only from the spare's pin to the scratch block pin over the last 0.09 um of the nearest M3 or M4 wire of the net. The router's check of the scratch session reports about 250 markers, which are those held shapes against pins that the session let go; the check that counts is the one on the spliced layout. ``flow/eco_drc.tcl`` runs OpenROAD's design rule check over the change's region on the base and on the changed layout::

    eco_drc: 18 violations in the box (34258 38470 71042 62780) in database units, 0 not in the baseline

The 18 markers of the base's region (10 end-of-line keepouts, 5 metal spacings and 3 corner spacings, on nets that the change does not touch) are the base's own, and sign-off's DRC of the base passed on its sampled windows. A later check over the whole die found them to be false markers of the checker's windows, which move with the global routing cells while the layout does not (run record Router's design rule check over the whole die). ``make GRADE=1200 change-drc-fails`` sees the check refuse the base's region against an empty baseline.

Timing
------

The flow's timing, with its own extraction of each layout:

============================== =================== ===================
SS and FF                      Base                Changed layout
============================== =================== ===================
Setup, SS                      +23.1 ps            +23.0 ps
Hold, SS and FF                +31.5, +11.6 ps     +31.5, +11.6 ps
Setup through the change, SS   none                +109.2 ps
Hold through the change, SS    none                +185.2 ps
Setup and hold through it, FF  none                +427.9, +92.9 ps
Slew and capacitance misses    0                   0
============================== =================== ===================

The change needs no timing repair. Its latest path runs from the core reset synchronizer through the increment's gates and the new ``AO22`` into the counter's flops.

Not checked
-----------

- The router's check covers the change's region only, a box around the counter, its hold gate and the spares taken, with 5 um of margin.
- No spare buffer or inverter was needed, so the repair by spares that the plan allows was not exercised.
