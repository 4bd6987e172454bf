# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port (two 128-bit records a beat, a null beat closing a probe whose last result adds no record), and software controls the slice over APB4. The block is implemented flat on ASAP7 with a seven-metal stack (M1 to M7) at 0.938 ns (1.066 GHz) at SS, 0.63 V, 100 C, with 24 SRAM macros.

![layout](doc/layout.png)

## Status

Release 1.1 is commit 92bd252, and it is signed off: release 1.0's routed database with one functional change made as an ECO, under which CMD_BUSY reads 1 until the status copies hold the core's state after the command (interface document, section Registers). `make signoff` on a clean checkout of 92bd252 with an empty build folder rebuilt release 1.0's layout and gave SIGNOFF PASS in its configuration (`signoff/hj_slice.toml`, 29 checks, record within its bounds), applied the change and gave SIGNOFF PASS in the change's configuration (`signoff/hj_slice_eco.toml`, 30 checks with frozen, goals and record), passed every own check on the changed layout and built its views, in 29 minutes (run record Release 1.1: the status copy change). The figures below come from that run.

Release 1.0, commit adc0ff8, is signed off (run record Whole sign-off of release 1.0). The RTL and the flow scripts are frozen since commit 7f5dda1, and the outline is fixed for chip integration at 217.89 x 156.87 um.

Closed: the whole sign-off at every target that sign-off and the project's checks measure, on both configurations; the probe latency of 10 cycles for every probe whose first match lies among the first 24 entries of its block; the status copy change (RTL, reference model and testbench patches in eco/, its review, its ECO script and its own sign-off configuration with a [frozen] table); the hand-off views of both releases; the settling time of `scan_en`; and the integration notes.

Open: two limits of the specification that eight single-port bank macros cannot reach, listed below with their figures and in the pending list under the project's own keys, which the verdict does not judge. Every other target in the table below is met.

## What changed from release 1.0

- CMD_BUSY stays 1 after CLEAR or RELINK until the copies (STATUS[4:0], OCCUPANCY, the counters) hold state taken after the command ended, and falls on one of the first 12 `pclk` edges after `s_tuple_tready` rises at its end. Release 1.0 let it fall with the core's acknowledge, so the first read could show STATE 2 and the old PASS_COUNT. Resets, CORE_RESET and CMD_ABORTED behave as before.
- The change is `eco/hj_regs.patch` (two flops of state in the register file); `eco/hj_slice_tb.patch` adds its tests. `make eco-source` applies them to a copy in build/, which is synthesized for equivalence. `flow/eco_status_copy.tcl` adds the two scan flops and fourteen gates, named in the script, into the fill of release 1.0's final database next to the register file, stitches the flops into the nearest APB chain ahead of its neighbour, routes the 26 touched nets incrementally from global route, repairs setup and hold on them with every released cell and net held, and refills. Sign-off's frozen check gives 16 cells added, 0 moved, removed or resized, and 28 nets rerouted, within the configuration's own goals. The ports, pins, pin order and outline are unchanged. `doc/eco_region.png` shows the new cells in red.
- The testbench of both releases now counts every macro read against the plan's store read rule and compares the overflow tags with the reference model (plan, sections Memories and Walks and versions), which catches the two mutants that survived in release 1.0.

Release 1.0 is still built by `make final` (its RTL, testbench and flow scripts are unchanged in the tree), checked by `signoff run signoff/hj_slice.toml`, `make checks EQUIV_LAYOUT=build/hj_slice/final/hj_slice.def` and `make views`.

## Targets and results

Figures are those of release 1.1's layout in `signoff/hj_slice_eco.toml` and the own checks on it, in the clean-checkout `make signoff` of commit 92bd252, unless another run is named.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV (10% on the macros) | 0 ps | +48.4 ps (release 1.0: +49.4 ps; the tuple port's budget counts from the mean clock arrival, which the two new flops moved by 1.0 ps) | release 1.1 |
| Hold at SS and FF, both modes | 0 ps | +33.4 ps (SS), +12.5 ps (FF) (release 1.0: +33.3, +12.5 ps) | release 1.1 |
| Setup in shift | 0 ps | +7.21 ns | release 1.1 |
| Tuple, match and APB port budgets | 610, 420, 2,000 ps | met at every corner | release 1.1 |
| Clock uncertainty, setup and hold | 30 ps core, 150 ps APB, 8 ps | as specified | release 1.1, sdc check |
| Build throughput | 1,000 tuples per kcycle | 1,000 | bench workload |
| Probe throughput | 1,000 tuples per kcycle | 1,000 | bench workload |
| Probe latency, workload | 10 cycles | 8 | bench workload |
| Probe latency, first match among the first 24 entries of any block | 10 cycles | 10 | bench test=chains |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45 (**missed**) | bench test=chains |
| One cycle for a probe with at most two matches | 1 cycle | 1 for blocks up to 8 entries, ceil(n/8) for n entries beyond (**missed**) | bench test=chains |
| CMD_BUSY after a command's end (interface rule of release 1.1) | 12 `pclk` edges | 12 | patched bench, FIGURE cmd_busy_tail_pclk |
| Match queue depth | 8 to 14 records | 14 | RTL, CONFIG register |
| Starting utilization | 52% | 52.5% | floorplan check |
| Aspect ratio, long edges north and south | 1.4 | 1.400 (213.57 x 152.55 um core) | floorplan check |
| Die area (frozen outline) | 35,000 um2 | 34,180 um2 (217.89 x 156.87 um) | release 1.1 |
| SLVT share | 32% of instances | 1.3% | SLVT check |
| Power grid on M7 | 30% of tracks | 24.9% (M5 16.5%, M6 34.5%) | grid track check |
| No shape on M8, M9 and their vias | none | none | GDS layer check |
| Static IR drop per rail | 3% | 2.23% VDD, 2.44% VSS | release 1.1 |
| Planned cells (size check at 1.5 times 34,000) | 51,000 synthesized | 13,521 synthesized (patched RTL), 17,487 placed | release 1.1 |
| Clock slew at registers' clock pins, TT | 60 ps | 33.0 ps | sign-off's clocks check |
| Clock slew at any pin of the tree (buffers, gates, clock pins) | none set in the SDC; the tree is built to 60 ps | 59.4 ps at SS, 50.7 ps at TT, 47.5 ps at FF, at `clkbuf_leaf_1_clk/A` (`pclk`: 41.6, 29.9, 24.4 ps) | own clock tree check |
| Power at the workload, TT | none | 139.26 mW (macros 129.23 mW; release 1.0: 139.25 mW) | release 1.1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (release 1.0's configuration: 30 of 30, 20 of 20) | release 1.1 |
| Coverage, lines and branches | 90% | 100%, 100% | release 1.1 |

The requirements estimated about 48,000 placed cells. The complete RTL gives about 17,000 with the clock tree and hold buffers, so the planned size was corrected to about 17,000, and nothing is added to reach a size (plan, section Sizing).

## Known misses and weaknesses

- A probe whose first match lies beyond entry 24 of its block leaves its first record 7 + k cycles after acceptance for row set k, over the 10-cycle limit (11 cycles for entries 25 to 32, 45 for the last entry of a 300-entry block). Eight single-port banks give eight entries a cycle. Three designs were tried (interface document, section Throughput and latency, and the design review rows C2 and L1 to L6).
- A probe of a block of more than eight entries occupies one cycle for each row set, ceil(n/8) cycles for n entries (2 or 3 up to 24 entries), even with at most two matches, for the same reason.
- One mutant survives in release 1.1's configuration: the term `~status_request_synced` of the change's `status_release` stuck at 1. The `+copies` sequence and the first-read check of every command were tried on it. It changes no output, because the mirror is loaded only after a status acknowledge has fallen, so waiting for the fall before the load adds nothing; the term is redundant in the change as built. Mutant 19 (the descriptor read enable) is caught in release 1.1 by the idle-read check, and no longer by chance timing.
- `presetn` during a command or the wait after it lets CMD_BUSY fall without a fresh copy, as in release 1.0, and the copies can then show the state from before the command's end for one copy cycle (design review row E1). The interface document gives the case.
- At SS a change of `scan_en` needs 1,089.9 ps to settle before the next `clk` edge, more than the 938 ps period, so a function-rate capture cannot follow the fall of `scan_en` in the next cycle (run record Settling time of scan_en).
- The own clock tree check reads the slew at every pin of the tree but judges no limit, since the SDC sets no clock-path transition limit; the 60 ps in the table is sign-off's limit at registers' clock pins and the tree builder's target.
- The idle-read rule of the testbench judges a cycle idle only 16 cycles after the last activity, so short gaps between tuples are counted only inside its exact-count spans; back-to-back traffic under back-pressure and passes started by probes are not counted exactly.
- The macros have typical timing views only, so paths through them carry a 10% derate and are estimates, and their power is the figure of the specification on top of Liberty's.
- The kit has no LVS deck and no antenna rules: LVS traced the GDS's metal and vias to the cells' pins, and antennas are not checked. Sign-off's DRC runs the deck on a draw of 71 of the die's 352 windows.

Both misses stand in signoff/pending under keys of the project's own.

## Releases

Release 1.1 is commit 92bd252. `make signoff` on a clean checkout rebuilds release 1.0's routed database and runs its configuration, applies the change and runs the change's configuration (each must give SIGNOFF PASS), runs the project's own checks on the changed layout (`make eco-checks`) and builds its views (`make eco-views`: GDS, LEF, Liberty at SS, TT and FF in both modes, netlists for timing and LVS, SPEF, SDC by mode, the database and a manifest) into build/hj_slice_eco/views/. Nothing built is committed. Release 1.0 is commit adc0ff8.

## Documents

- [Plan of hj_slice](doc/plan.rst): the specification of the internals, with the floorplan, clocking, budgets, sizing and RTL freeze.
- [Interface of hj_slice](doc/interface.rst): ports, registers, resets, beats and the outcome of every case where requests meet.
- [Design review](doc/design_review.rst): the review findings and the runs that cover them.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, resets, scan, power and views for chip integration.
- [Open items](signoff/pending): sign-off's pending list, with the project's own misses.
- [Runs](runs/): the table of layout runs (runs.csv), sign-off's record (signoff.csv) and a record of each run that decided something.
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step.

## Building and checking

The project needs the machine's sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (see tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: it runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on both configurations (the change's on its patched copy), the flow through placement, the floorplan and scan check, the macro and supply check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout |
| `make place` | Stack, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock trees, routing, the ECO stage, fill, the final database and the GDS |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, the database and a manifest |
| `make views-readback` | Each view read back by the tool that takes it, and the Liberty models' port arcs compared with the block's own timing |
| `make signoff` | Release 1.0's layout from a clean build to GDS, the change on it, the whole `signoff run` of both configurations, the own checks and the views of the changed layout |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-gds` | The patched copy, its synthesis, the ECO script on release 1.0's final database, and its GDS |
| `make eco-checks`, `eco-views` | The own checks and the hand-off views on the changed layout |
| `make scan-enable-report` | The settling time of `scan_en` at every scan and test enable, at SS and FF |
| `make checks` | The project's own checks on the final layout: floorplan and scan targets, equivalence, scan shift through every chain, four-state reset check, SLVT share, GDS layers and grid track use, clock tree |

`build/` holds every generated file and is not committed.
