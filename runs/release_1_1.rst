Release 1.1: the status copy change
===================================

Release 1.1 is release 1.0's routed database with one functional change, made as an ECO: CMD_BUSY reads 1 until the status copies hold core state taken after the command ended (interface document, section Registers; plan, section Commands). The frozen RTL and flow scripts are unchanged, so ``make final`` still rebuilds release 1.0's database. The RTL change (``eco/hj_regs.patch``) and the testbench change (``eco/hj_slice_tb.patch``) are applied by ``make eco-source`` to a copy in build/hj_slice_eco/src, which ``make eco-synth`` synthesizes for equivalence, and ``flow/eco_status_copy.tcl`` (``make eco-layout``) edits release 1.0's final database.

Cells and nets
--------------

Synthesis maps the patched register file to two flops (``u_regs.copy_wait[0]`` and ``[1]``) and the next-state and busy logic of 14 gates. The script names those gates and the nets of release 1.0 that they read (the inverted outputs of the busy, acknowledge, core-up, status request and status acknowledge synchronizers, the synchronized APB reset and the inverted command accept), checks each against its driver, and joins each input to the buffered copy of the net nearest to the new cells. The busy term of CMD_BUSY enters through the existing AND3 of the handshake's busy terms (``_16704_``), whose input from the busy synchronizer now comes through the new ``eco_copy_busy_n``.

The new cells go into the fill nearest to the pins they join, outside the placement blockages; only the fill under them is removed, and no released cell moves. The flops are the scan twins (SDFHx1), clocked from the leaf net of their chain neighbour ``u_regs.mirror[137]`` (``clknet_leaf_16_pclk``) and on its scan enable, and are stitched into that APB chain ahead of it, which makes chain 15 two flops longer (255). Release 1.0's cells and nets are held with dont_touch while setup and hold are repaired at both corners, so repair could change only the new cells and nets; it found no violation to repair.

=========================== ================ =========================
Cell                        Master           Place (um, lower left)
=========================== ================ =========================
u_regs.copy_wait[0]         SDFHx1           52.920, 49.680
u_regs.copy_wait[1]         SDFHx1           52.164, 48.330
eco_copy_idle_n             AND2x2           52.758, 49.410
eco_copy_busy_n             AND2x2           57.996, 52.380
eco_copy_state1             INVx1            52.380, 49.410
eco_copy_request            INVx1            48.600, 44.280
eco_copy_load               AND3x1           45.792, 45.360
eco_copy_acknowledge        INVx1            55.620, 53.190
eco_copy_step               OA332x1          50.382, 48.600
eco_copy_hold0              OR3x1            51.732, 48.870
eco_copy_clear0             AO21x1           43.362, 34.020
eco_copy_next0              NOR2x1           44.334, 49.410
eco_copy_state0             INVx1            52.164, 48.870
eco_copy_clear1             OR3x1            43.362, 38.880
eco_copy_hold1              AO221x1          51.894, 49.680
eco_copy_next1              INVx1            52.380, 48.870
=========================== ================ =========================

Every cell is LVT. The 26 touched nets (the 18 new ones, the seven released nets that gained or lost a pin, and the chain neighbour's scan input) lost their wires, were routed globally with ``global_route -end_incremental`` and then in detail, with no violation left. Sign-off's frozen check counts 28 rerouted nets, since detailed routing also redrew two neighbours. The picture ``doc/eco_region.png`` (``scripts/eco_image.py``) shows the region with the new cells in red.

Sign-off
--------

The change's configuration, ``signoff/hj_slice_eco.toml``, includes the same locked limits, starts its [frozen] table from release 1.0's final DEF, and keeps the ports, pin shapes, pin order, outline and placement. Its own goals are 0 cells moved and removed, at most 16 cells added and at most 28 nets rerouted. Its whole run with ``--record`` in the working build of commit 1e73ba2 gave::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals
    figures: cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28
    SIGNOFF PASS hj_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures, before (release 1.0, run record Whole sign-off of release 1.0) and after:

============================== =============== ===============
Figure                         Release 1.0     Release 1.1
============================== =============== ===============
Setup slack, func, SS          +49.4 ps        +48.4 ps
Hold slack, SS                 +33.3 ps        +33.4 ps
Hold slack, FF                 +12.5 ps        +12.5 ps
Static drop, VDD               2.23%           2.23%
Static drop, VSS               2.44%           2.44%
Power at the workload, TT      139.25 mW       139.26 mW
Placed cells                   17,471          17,487
Wire length                    248,296 um      248,550 um
============================== =============== ===============

The worst setup path is still the tuple port, ``s_tuple_tvalid`` into the enable of the ingress skid's clock gate, with the same cells and wires. It lost 1.0 ps because the port's budget counts from the register that stands for the mean clock arrival, which moved from ``u_desc.read_data[62]`` (231.6 ps) to ``u_pack.stage_beat[93]`` (232.6 ps). The router's own timing of the script (reports/before and reports/after) gave the same slacks before and after the change.

Own checks and function
-----------------------

``make eco-checks`` passed on the changed layout: floorplan and scan targets, equivalence of the layout's netlist with the patched RTL, the scan shift (16 chains, 4,277 flops, 5,360 bits compared, none differing), the four-state reset check (0 of 5 outputs unknown), the SLVT share (1.3%), the GDS layers and grid tracks (M7 24.9%) and the clock tree. The floorplan check counted fill cells as logic in the pin channels on a routed layout and now leaves them out. The patched bench passes all twelve runs, fails all twelve on release 1.0's RTL, and gives ``FIGURE cmd_busy_tail_pclk 12``. Mutants on the patched RTL are 29 of 30 and 20 of 20: the survivor, the term ``~status_request_synced`` of ``status_release`` stuck at 1, changes no output (plan, section Verification).

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit 92bd252 with an empty build folder took 29 minutes. It rebuilt release 1.0's layout, which gave the same figures as release 1.0's run, ran both configurations side by side, then the own checks and the views of the changed layout::

    signoff: full
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hj_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: eco
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hj_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: all rules hold
    check_scan: 16 chains shifted, 5360 bits compared, 0 differ
    check_xprop: 0 of 5 outputs unknown after the resets
    checks: all passed
    views_manifest: build/hj_slice_eco/views/manifest.json, 17 files, database of commit 92bd252

Release 1.0's configuration caught 30 of 30 and 20 of 20 mutants with the new read and tag checks, and the change's 29 of 30 and 20 of 20. The change's figures equal those of the working-build run above. CI (``bash .ci/run`` with an empty HOME, on a clean clone of 92bd252) passed in 4.6 minutes.

Not run here
------------


``signoff run --release`` on either configuration, more draws of the DRC windows, ``make views-readback`` on release 1.1's views, and a comparison of release 1.1's LEF and Liberty views with release 1.0's (the frozen check holds the pins and outline).
