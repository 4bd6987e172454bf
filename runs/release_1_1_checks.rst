Release 1.1: release bars, views read back and abstracts compared
=================================================================

Three checks were not run at release 1.1 (run record Release 1.1: the status copy change) and were run afterwards on release 1.1's layout: sign-off with the release bars, the read-back of release 1.1's views, and a comparison of release 1.1's abstract with release 1.0's.

Release bars
------------

``signoff run signoff/hj_slice_eco.toml --release`` was first run on a clean checkout of commit 4a6caa4 (release 1.1 with its documents), built by ``make final eco-synth eco-gds views eco-views``. Every check passed but the lock::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 9 locked files are missing or changed: signoff/hj_slice_1200.limits.toml
    SIGNOFF FAIL hj_slice_eco (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

The locked limits of the 1.2 GHz grade were added to the lock after release 1.1, so a checkout of release 1.1 no longer holds every locked file. The run was repeated on the clean build of commit bfcaefc, where the file is present and the layouts equal those of releases 1.0 and 1.1 byte for byte::

    SIGNOFF PASS hj_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(run record Release 2.0: the 1.2 GHz grade).

Views read back
---------------

``make eco-views-readback`` (the views of ``build/hj_slice_eco/views``, read as ``make views-readback`` reads release 1.0's) ran on the same build in 2.6 minutes with eight threads. The read-back scripts had release 1.0's folders written into them, and now take their folders from the environment that mk/views.mk exports, a change made for this run. Results:

================================ =====================================================================
View                             Result
================================ =====================================================================
LEF, TT func Liberty             a BLOCK of 217.890 x 156.870 um, 483 signal and 2 supply pins, each with a Liberty pin
LEF supply pins                  20 VDD and 15 VSS vias from M8 rails, one at each feed point
LEF signal pins                  483 of 483 nets routed from a wrapper, 0 violations
LEF pins against the DEF         485 of 485 equal, 10 of 74 supply shapes kept
LVS netlist                      480,331 instances, every supply pin on VDD or VSS
Netlist with the integration SDC 48.2 ps setup and 33.4 ps hold at SS, 12.5 ps hold at FF (sign-off: 48.4, 33.4, 12.5 ps)
Six Liberty models               port arcs within 0.5 ps of the block's at every corner and mode
================================ =====================================================================

As in release 1.0's read-back (run record Hand-off views read back), the setup requirement of ``rst_n`` and ``presetn`` reads lower in the models than on the block (at most 180.1 and 78.4 ps), because a model keeps only the port arc and not the synchronizer's own ``set_max_delay``. The SPEF of the views has 6.6% less capacitance than the router's own extraction, which the views do not use.

Abstracts compared
------------------

``make check-lef-compare`` (scripts/check_lef_compare.py) compares the outline and every pin of two abstracts: names and order, direction and use, and each shape on each layer, supply pins included, after rounding to 0.5 nm; obstructions are left out. It refuses its failing case (tests/cases/check_lef_compare, one signal pin moved by one M5 track)::

    FAIL pin s_tuple_tvalid: M5 RECT 1.92 0 1.944 0.084 in the reference, RECT 1.968 0 1.992 0.084 in the candidate
    check_lef_compare: 6 pins compared (4 signal, 2 supply), outline 10.08 BY 8.64, 1 difference

On release 1.0's and release 1.1's abstracts from that build::

    check_lef_compare: 485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins

The two files are equal byte for byte, since the status copy change moved no pin and no supply strap. The comparison is repeated on every ``make signoff``, with the grade's abstract against release 1.1's too.
