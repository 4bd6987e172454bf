Release 3.2: tests for the survivors of further mutant draws
============================================================

Release 3.2 is commit 79e7feb. It adds testbench checks on top of the locked testbench and its two patches and changes no RTL, constraint, flow setting, limit or layout (plan, section Checks of release 3.2). Every final DEF of ``make signoff`` must come out byte for byte as in release 3.0.

The draws
---------

Sign-off's mutant check ran with seeds 1 to 10 on the configurations of release 1.1 (``signoff/hj_slice_eco.toml``), release 2.1 (``signoff/hj_slice_1200_eco.toml``) and release 3.0 (``signoff/hj_slice_compact.toml``), as ``signoff run CONFIG --only mutants --seed N --out FOLDER`` with a folder for each draw, first on the testbench of release 3.1 (18:35 to 19:35) and then with the checks (commit df2765d, 20:00 to 20:45, ``make mutant-draws``). Release 2.1's configuration reads the same RTL and testbench as release 3.0's (the patched copies are equal file for file) at 0.833 ns, and it was drawn as well. ``scripts/mutant_draws.py`` wrote ``runs/mutant_draws_before.csv`` and ``runs/mutant_draws_after.csv`` from the reports. All three configurations gave the same figures and survivors at every seed::

    mutant_draws: 30 draws, all 870 of 900 caught, control 579 of 600 caught     (before)
    mutant_draws: 30 draws, all 888 of 900 caught, control 588 of 600 caught     (after)

The survivors of the draws before the checks, and their verdicts in the same draws after them (release 3.0's lines; the three configurations agree):

==== ======= ================ ================================================================================================================================================== ========
Seed Set     Place            Mutant                                                                                                                                             After
==== ======= ================ ================================================================================================================================================== ========
1    all     hj_regs.v:143    u_regs.apb_paddr[9] stuck at 0 in '10'd6: register_value = mirror[89:58];'                                                                         caught
3    all     hj_sync.v:13     u_regs.u_busy_sync.stage1 stuck at 0                                                                                                               caught
3    control hj_desc.v:99     u_desc.desc_word[51] stuck at 0 in 'desc_word[52:44] + 9'd1'                                                                                       caught
4    all     hj_desc.v:102    u_desc.late_word[30] stuck at 1 in 'desc_main ? main_word : late_word'                                                                             caught
4    all     hj_regs.v:116    'command_request | acknowledge_synced | busy_synced' stuck at 0 in 'command_request | acknowledge_synced | busy_synced | (copy_wait != COPY_IDLE)' caught
4    control hj_probe.v:109   u_desc.read_probe stuck at 1 in 'read_valid & read_probe'                                                                                          caught
4    control hj_regs.v:287    u_regs.status_acknowledge_synced inverted in '~status_acknowledge_synced'                                                                          survives
5    all     hj_desc.v:188    u_desc.sweep_row[5] inverted                                                                                                                       survives
6    all     hj_regs.v:221    u_regs.status_release stuck at 1                                                                                                                   survives
6    all     hj_ctrl.v:130    u_ctrl.mode[0] stuck at 1                                                                                                                          caught
6    control hj_egress.v:90   u_egress.skid_valid stuck at 0 in '~skid_valid'                                                                                                    survives
8    all     hj_regs.v:144    u_regs.apb_paddr[8] stuck at 0 in '10'd7: register_value = mirror[121:90];'                                                                        caught
8    control hj_regs.v:221    '~status_request_synced' stuck at 1 in 'status_acknowledge & ~status_request_synced'                                                               survives
9    control hj_ctrl.v:131    u_core_reset_sync.stage2 stuck at 1 as the condition of 'if (core_reset) begin'                                                                    caught
10   all     hj_append.v:122  u_append.slot[2] stuck at 1 in 'slot == index'                                                                                                     survives
10   all     hj_pack.v:238    u_pack.empty stuck at 1 in '(pending_count == 2'd0) & ~opened & ~stage_valid & empty'                                                              survives
10   control hj_ctrl.v:234    u_ctrl.probe_count[24] stuck at 0 in 'probe_count <= probe_count + 32'd1;'                                                                         survives
==== ======= ================ ================================================================================================================================================== ========

The plan (section Further mutant draws) gives each seed's figures and the design review document (section Release 3.2) each survivor with its disposition. The nine caught now were caught by these runs:

=========================================== =========================================
Survivor                                    Caught by
=========================================== =========================================
seed 1 ``hj_regs.v:143``                    ``test=registers,seed=4,checks``
seed 3 ``hj_sync.v:13``                     ``test=apb_reset,seed=7,checks``
seed 3 ``hj_desc.v:99``                     ``test=overflow,seed=2,checks``
seed 4 ``hj_desc.v:102``                    ``test=chains,seed=1,checks``
seed 4 ``hj_regs.v:116``                    ``test=apb_reset,seed=7,checks``
seed 4 ``hj_probe.v:109``                   ``test=chains,seed=1,checks``
seed 6 ``hj_ctrl.v:130``                    ``test=chains,seed=1,checks``
seed 8 ``hj_regs.v:144``                    ``test=registers,seed=4,checks``
seed 9 ``hj_ctrl.v:131``                    ``test=chains,seed=1,checks``
=========================================== =========================================

The checks
----------

With the checks, ``signoff run CONFIG --only design,bench`` passed 16 of 16 items in all five configurations on the content of commit df2765d. The checks' own notes in the release run's bench logs::

    note: 200 addresses next to listed words read and written
    note: first reads checked after 36 RELINK and 36 CLEAR commands
    note: presetn 20, 150 and 280 pclk cycles into RELINK commands of at least 472 pclk cycles

In release 1.0's configuration the first-read sweep is left out (``+busy_at_acknowledge``). It fails there as the interface document says it would: ``first STATUS after RELINK reads 00000006, expected 00000007``. Sign-off's gate-level check of the new runs passed on the netlists of release 3.1's build before the release run (``--only gatesim``, 24 of 24 items, on releases 1.0, 1.1 and 3.0).

One check fails on the design as it is. With the output held and a probe waiting at the input, PROBE_COUNT reads one fewer than the probes accepted, and ``make bench-misses`` shows it::

    bench-misses: probe_count_at_port fails as listed: ERROR 57972 ns cycle 61803: read PROBE_COUNT before the sweep (018): 00000007, expected 00000008 under care mask ffffffff

The design counts a tuple as it leaves the hash stage (interface document, section Registers), so a read misses the tuples held behind the hold. The read runs only under ``+counts_at_port``, and the pending row ``probe_count_at_port`` names it.

The checks time a relink pass of 2,000 entries at 472 ``pclk`` cycles or more (2,516 cycles), about one cycle per entry plus one per bucket. The interface document had given two per bucket and at most about 3,100 cycles, and now gives one per bucket and at most about 2,600.

The proofs
----------

For the survivors that may change no output, and for both ``status_release`` mutants, the equivalence checker compared the sources as built with a mutated copy, from the reset of ``rst_n`` and ``presetn`` with ``scan_en`` at 0 (``make -f Makefile -f tools/proofs.mk proofs``, 4 threads). The plain form compares the 24 macros at their pins as boxes. The memory form reads the four descriptor register files as the project's model::

    unchanged: exit 0 after 14.6 s                            (EQUIVALENT)
    unchanged_memory: exit 0 after 5.3 s                      (EQUIVALENT)
    regs_paddr9_stuck0: exit 1 after 6.3 s                    Found difference for PO: apb_pslverr
    regs_paddr9_stuck0_memory: exit 1 after 31.2 s            Found difference for PO: apb_pslverr
    regs_snapshot_enable_inverted: exit 1 after 34.8 s        Found difference for PO: apb_prdata[0]
    desc_sweep_row5_inverted: exit 1 after 4.4 s              Found difference for PO: $box.cell:fakeregfile_128x64.waddr_in[5]
    desc_sweep_row5_inverted_memory: exit 2 after 1152.7 s    (INCONCLUSIVE)
    append_slot5_compare_bit2_stuck1: exit 1 after 61.1 s     Found difference for PO: u_chain_next_lo.u_ram.wd_in[63]
    regs_status_release_stuck1: exit 2 after 1271.5 s         (INCONCLUSIVE)
    regs_status_release_wire_stuck1: exit 2 after 1281.1 s    (INCONCLUSIVE)
    egress_idle_skid_stuck0: exit 2 after 1545.3 s            (INCONCLUSIVE)
    pack_idle_empty_stuck1: exit 2 after 1551.7 s             (INCONCLUSIVE)
    regs_status_release_stuck1_unset: exit 2 after 1296.3 s   (INCONCLUSIVE)
    egress_idle_skid_stuck0_unset: exit 2 after 1102.9 s      (INCONCLUSIVE)
    pack_idle_empty_stuck1_unset: exit 2 after 1108.1 s       (INCONCLUSIVE)

The set-up proves an unchanged copy and finds the known mutant, so it can pass and fail. No survivor is proved. The difference traces are incomplete (internal signals stop updating), so the outcomes given in the plan for the snapshot and ``status_release`` mutants come from directed simulations outside the project's runs: on the snapshot mutant, BUILD_COUNT read during builds was one lower than on the sources in 57 of 60 reads, and on ``status_release`` stuck at 1, CMD_BUSY was first read low 32 ns sooner after the fourth of 40 CLEARs. The same simulations found that after power-up the first copy can carry the snapshot's power-up value (BUILD_COUNT unknown 77 and 93 ns after both resets in a four-state run), since neither the snapshot nor the core half of the copy cycle has a reset. The interface document now says so (section Resets), and no check of the testbench covers it.

The release run
---------------

``make signoff`` ran on a clean checkout of commit 79e7feb with an empty build folder from 20:35 to 22:49 (133.8 minutes, exit status 0). It was not alone for all of it: the last 15 minutes of the draws after the checks, a gate-level run of the new checks on release 3.1's netlists (``--only gatesim`` on releases 1.0, 1.1 and 3.0, 20:47 to 21:02) and the equivalence jobs ran beside it, and free memory fell to 1.7 GB at 20:55, while all of them ran. It found 105 GB free before it started, the build folder held 12 GB at its end, and the largest process took 9.4 GB. The five final DEFs have the sums of release 3.0:

=========================== ========== ====================================== ==========================
Layout                      DEF        Configuration                          Verdict
=========================== ========== ====================================== ==========================
Release 1.0                 bbf22dc1   ``signoff/hj_slice.toml``              SIGNOFF PASS (29)
Release 1.1                 d3d782f1   ``signoff/hj_slice_eco.toml``          SIGNOFF PASS (30)
1.2 GHz grade, base         a5d57ea1   ``signoff/hj_slice_1200.toml``         SIGNOFF PASS (30)
Release 2.1 (change)        0fd82b10   ``signoff/hj_slice_1200_eco.toml``     SIGNOFF PASS (30)
Release 3.0 (derivative)    02b14f60   ``signoff/hj_slice_compact.toml``      SIGNOFF PASS (30)
=========================== ========== ====================================== ==========================

Each run passed its record (20 of 20 items for release 1.0 and the base, 21 of 21 for the others), so the record was not renewed. The function checks with the new runs::

    PASS  bench        16 of 16 items passed      (every configuration)
    PASS  coverage     3 of 3 items passed        (lines 547 of 547, branches 334 of 334 in release 1.0; 565 and 349 in the others)
    PASS  gatesim      24 of 24 items passed      (every configuration)
    PASS  mutants      2 of 2 items passed        (30 of 30 and 20 of 20 in release 1.0; 29 of 30 and 20 of 20 in the others)

The survivor at seed 0 is ``~status_request_synced`` stuck at 1, as before. Every figure of the five reports equals release 3.1's run but ``rtl_simulation_s`` (the testbench's run time, 3.8 to 12.0 s against 3.2 to 12.8 s), and sign-off's timing reports of the three shipped layouts are byte for byte those of release 3.1's run. The own checks gave ``checks: all passed`` on release 1.1, the base, the change and the derivative, and the floorplan check refused the derivative's layout at 52% (``FAIL utilization at the start is 63.5%, not 52% within 2 points``). The mask table read M1 to M4 and V1 to V3 as re-made by the change. The views of the four layouts were built and read back, the abstracts of the base and the change equal release 1.1's, and the derivative's keeps its pins by edge and order. The router's check over the whole die gave 0 markers in the router's session on all four layouts, and OpenROAD's markers had none in common across the three cell sizes::

    compare_router_drc: 143 in .../hj_slice_eco_layout/gcell_0/drc.rpt, 153 in .../gcell_500/drc.rpt, 97 in .../gcell_600/drc.rpt; 0 in every run
    compare_router_drc: 183 in .../hj_slice_compact_final/gcell_0/drc.rpt, 120 in .../gcell_500/drc.rpt, 121 in .../gcell_600/drc.rpt; 0 in every run

``signoff run signoff/hj_slice_compact.toml --release`` gave SIGNOFF PASS (30 checks, record 21 of 21) on the release run's build, in 11.5 minutes beside CI.

CI (``bash .ci/run`` with an empty HOME, on a clean clone) passed on commit df2765d, the first with the checks, in 19.4 minutes beside the draws and the equivalence jobs (``ci: every step ran and passed``), with::

    mutant_draws refuses tests/cases/mutant_draws/miscounted
    bench-misses: probe_count_at_port fails as listed: ERROR 57972 ns cycle 61803: read PROBE_COUNT before the sweep (018): 00000007, expected 00000008 under care mask ffffffff

CI passed again on commit ceb3ba0, the last commit before the documents of the release, in 18.1 minutes beside the ``--release`` run, with the same lines.
It passed alone on commit 4a97402, which adds this record, in 13.8 minutes.
