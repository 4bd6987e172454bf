Release 4.0: the register file across resets
============================================

Release 4.0 is commit 5e07cf8. It changes the register file (``eco/register_reset/hj_regs.patch``) and builds the three shipped layouts again from synthesis with the change (plan, section Register file across resets (release 4.0)).

The defects
-----------

Both were seen at the ports on the shipped function, at ``pclk`` 5 ns and ``clk`` 938 ps. A MASK write whose setup phase is sampled on the ``pclk`` edge where the synchronized ``presetn`` first acts wrote its byte and then completed with ``apb_pslverr``, because the write term had no term for the APB reset and the busy synchronizers took their reset value only on that edge. ``rst_n`` during a RELINK pass that the core still ran after ``presetn`` left CMD_ABORTED at 0, because CMD_ABORTED rested only on the request, which ``presetn`` clears. The change gates the write term with the synchronized reset, and records the core's busy level as the APB side sees it after ``presetn`` (design review, section Release 4.0, A1 and A2).

The new checks (``test=apb_reset,seed=7,checks,reset_checks``) on a copy of the shipped sources without the change (build/verify_before, the locked testbench with every patch)::

    ERROR 86558 ns cycle 92278: MASK5 write set up on pclk edge 3 with presetn falling 0.001 ns after edge 0 completed with pslverr 1, then MASK5 reads 0a3c62b1, expected 0a3c6214
    ERROR 89043 ns cycle 94928: MASK6 write set up on pclk edge 3 with presetn falling 1.200 ns after edge 0 completed with pslverr 1, then MASK6 reads 5d378f70, expected 5d378fd5
    ERROR 91528 ns cycle 97577: MASK4 write set up on pclk edge 3 with presetn falling 2.600 ns after edge 0 completed with pslverr 1, then MASK4 reads d5733027, expected d5733082
    ERROR 94013 ns cycle 100226: MASK7 write set up on pclk edge 3 with presetn falling 4.300 ns after edge 0 completed with pslverr 1, then MASK7 reads c8bb24f0, expected c8bb2455
    ERROR 103203 ns cycle 110024: STATUS 00000000 after rst_n in a RELINK pass that presetn interrupted, expected CMD_ABORTED
    BENCH FAIL

With the change the same run passes, and every run of the three configurations' lists passes (sign-off's bench check, 16 of 16 items in each). The run reports ``note: 28 writes around presetn refused, 12 taken``: writes set up on edges 1 and 2 are taken, those on edges 3 to 8 refused. The COMMAND writes set up on edge 3 were refused with no effect before the change as well, and that check was seen to fail once on a copy that lets the command win over the reset. The check that a command completed 100 ``pclk`` cycles before ``rst_n`` leaves CMD_ABORTED at 0 passes on both copies, and was seen to fail once on a copy whose busy record never clears. Those two copies are not kept.

The probe throughput behind an overflow chain was measured by the new run ``test=overflow,seed=2,checks,overflow_probe_cycles``, a listed miss (``make bench-misses``)::

    bench-misses: probe_count_at_port fails as listed: ERROR 57972 ns cycle 61803: read PROBE_COUNT before the sweep (018): 00000007, expected 00000008 under care mask ffffffff
    bench-misses: probe_cycles_overflow_chain fails as listed: ERROR 92012 ns cycle 98093: 40 probes behind an overflow chain of 3 entries accepted over 108 cycles, limit 40

The layouts
-----------

The change reaches every configuration that ships, so the three layouts were built again from synthesis rather than changed on their routed databases: the 1.066 GHz layout in the planned outline (new configuration ``hj_slice_1066``), the 1.2 GHz grade and the compact derivative, all from the shipped sources. The first flows closed at once on the flow's extraction (setup at SS +54.4, +20.0 and +36.7 ps, hold at FF +13.3, +13.1 and +13.8 ps, no routing violation). CI then refused the 1.066 GHz placed layout::

    FAIL spare spare_g10_xor2 in the channel of u_ovf_entry.u_ram and u_ovf_next.u_ram
    FAIL spare spare_g19_flop in the channel of u_desc_bank0.u_ram and u_desc_bank1.u_ram
    FAIL 2 spare cells under a macro, in a halo, a channel or a pin keepout (24 macros, 12 channels, 4 pin keepout boxes)

Legalization had pushed two groups into macro channels, as it had on the compact outline, so the layout fixes the groups at their places first (``SPARE_FIX_PLACES = 1``); the flow then gave setup +58.5 ps and hold +13.8 ps, and every own check passed. Each configuration was then run with ``--record``, giving SIGNOFF PASS:

========================= ================== ================== ==================
Figure                    1.066 GHz          1.2 GHz grade      Compact
========================= ================== ================== ==================
Setup at SS, before       +48.4 ps (1.1)     +25.7 ps (2.1)     +41.1 ps (3.0)
Setup at SS, release 4.0  +60.0 ps           +23.3 ps           +38.5 ps
Hold, before              +12.5 ps           +11.6 ps           +13.1 ps
Hold, release 4.0         +12.0 ps           +9.5 ps            +12.6 ps
Power at the workload, TT 139.24 mW          156.54 mW          139.43 mW
Wire length               238,291 um         250,362 um         250,546 um
Cells, synthesized        13,484             13,705             13,484
========================= ================== ================== ==================

Sign-off's mutant check catches 29 of 30 and 20 of 20 in each, with the survivor of seed 0 as before (``~status_request_synced`` stuck at 1, now at ``hj_regs.v:242``). The draws with seeds 1 to 10 on the 1.066 GHz configuration (``runs/mutant_draws_release_4_0.csv``) gave 296 of 300 and 196 of 200, the same figures per seed and the same eight survivors as release 3.2's draws.

The release runs
----------------

Three runs of ``make signoff`` were started on clean checkouts with empty build folders.

- Commit 59b5ac1, from 14:07: the 1.066 GHz layout's sign-off was marked failed without running (``cat: build/signoff/g1066_flow.status: No such file or directory``). Its chain ran in a subshell that waited for the layout's flow, a sibling process, and such a wait returns at once. The run was stopped; commit 74dd4a5 put the sign-off into the flow's own subshell.
- Commit 74dd4a5, from 14:31: the out-of-memory killer ended the grade's sign-off (``Out of memory: Killed process 2761 (python3) ... anon-rss:5676800kB``, status 137) at 46.5 GB in use, with three sign-off runs, the derivative's flow and the mutant draws of the 1.066 GHz configuration on the machine. Release 1.0, 1.1 and the derivative had passed. Commit 5e07cf8 runs the sign-offs in two chains, so that no more than two overlap.
- Commit 5e07cf8, from 15:32:32 to 16:38:13 (65.7 minutes, exit status 0), alone on the machine but for a memory log; at most 29.6 GB in use, 12 GB left in build/.

The last run gave:

=========================== ========== ====================================== ==========================
Layout                      DEF        Configuration                          Verdict
=========================== ========== ====================================== ==========================
Release 1.0                 bbf22dc1   ``signoff/hj_slice.toml``              SIGNOFF PASS (29)
Release 1.1                 d3d782f1   ``signoff/hj_slice_eco.toml``          SIGNOFF PASS (30)
1.066 GHz                   eeb29df6   ``signoff/hj_slice_1066.toml``         SIGNOFF PASS (30)
1.2 GHz grade               6e10a4e1   ``signoff/hj_slice_1200.toml``         SIGNOFF PASS (30)
Compact derivative          b8553407   ``signoff/hj_slice_compact.toml``      SIGNOFF PASS (30)
=========================== ========== ====================================== ==========================

Each passed its record (20 of 20 items for release 1.0, 21 of 21 for the others). Release 1.0's and 1.1's DEFs are those of every release since 3.0. The three new DEFs equal those of the development runs, and every figure of their sign-off reports equals the ``--record`` runs' but ``rtl_simulation_s``; the 48 timing reports of each configuration and the project's reports of each layout are byte for byte the same. The own checks gave ``checks: all passed`` on release 1.1 and the three layouts, and the floorplan check refused the derivative at 52%::

    FAIL utilization at the start is 63.5%, not 52% within 2 points

The abstracts::

    check_lef_compare: 485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins                (1.066 GHz)
    check_lef_compare: 485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins                (1.2 GHz)
    check_lef_compare: 485 pins compared (483 signal, 2 supply), by edge (67 west, 291 east, 125 south, 0 north), outline 217.89 BY 156.87 in the reference and 199.206 BY 142.29 in the candidate, same pins, on the same edges

The router's check over the whole die found no marker in the router's session on any of the three, and none common to OpenROAD's three cell sizes::

    compare_router_drc: 173 in .../hj_slice_1066_final/gcell_0/drc.rpt, 105 in .../gcell_500/drc.rpt, 100 in .../gcell_600/drc.rpt; 0 in every run
    compare_router_drc: 187 in .../hj_slice_1200_final/gcell_0/drc.rpt, 200 in .../gcell_500/drc.rpt, 136 in .../gcell_600/drc.rpt; 0 in every run
    compare_router_drc: 139 in .../hj_slice_compact_final/gcell_0/drc.rpt, 108 in .../gcell_500/drc.rpt, 108 in .../gcell_600/drc.rpt; 0 in every run

The views of release 1.1 and of the three layouts were built and read back.

``signoff run CONFIG --release`` on that build gave SIGNOFF PASS (30) for ``hj_slice_1066``, ``hj_slice_1200`` and ``hj_slice_compact``. CI (``bash .ci/run`` with an empty HOME on a clean clone) passed on commit f094bb8 in 14.6 minutes and on commit 8c96e28, the release record, in 15.7 minutes beside the first of those runs::

    ci: every step ran and passed: ci-function ci-eco-function ci-flow ci-early ci-grade-function ci-grade-flow ci-grade-early ci-1066-function ci-1066-flow ci-1066-early ci-compact-function place check check-fails

Not run or not checked
----------------------

- No run of the testbench uses a ``clk`` slower than 4.73 ns, so the minimum length of ``presetn`` in ``clk`` cycles (design review, A5) rests on a directed simulation outside the project's runs.
- ``rst_n`` within eight ``pclk`` cycles after ``presetn`` rises during a command (design review, A3) was seen in a simulation outside the project's runs; the interface document lets CMD_ABORTED read either value there, and no run checks it.
- The mutant draws with seeds 1 to 10 ran on the 1.066 GHz configuration only.
- The equivalence jobs of release 3.2's survivors (``tools/proofs.mk``) now read the shipped sources and were not run again.
