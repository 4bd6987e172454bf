# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port (two 128-bit records a beat, a null beat closing a probe whose last result adds no record), and software controls the slice over APB4. The block is implemented flat on ASAP7 with a seven-metal stack (M1 to M7) at 0.938 ns (1.066 GHz) at SS, 0.63 V, 100 C, with 24 SRAM macros.

![layout](doc/layout.png)

## Status

Release 1.0, commit adc0ff8, is signed off. A clean checkout of it with an empty build folder gave SIGNOFF PASS in `make signoff` (every check of sign-off, with the record within its bounds) and again in `signoff run --release`, and the project's own checks and the views passed on the same layout (run record Whole sign-off of release 1.0). The RTL has been frozen since commit 7f5dda1, and the outline is fixed for chip integration at 217.89 x 156.87 um.

Closed: the whole sign-off at every target that sign-off and the project's checks measure, the probe latency of 10 cycles for every probe whose first match lies among the first 24 entries of its block, the hand-off views and their read-back, and the integration notes.

Open: two limits of the specification that eight single-port bank macros cannot reach, listed below with their figures and in the pending list under the project's own keys, which the verdict does not judge. Every other target in the table below is met.

## Targets and results

Every figure comes from the runs of commit adc0ff8 (run record Whole sign-off of release 1.0) unless another run is named.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV (10% on the macros) | 0 ps | +49.4 ps | release 1.0 |
| Hold at SS and FF, both modes | 0 ps | +33.3 ps (SS), +12.5 ps (FF) | release 1.0 |
| Setup in shift | 0 ps | +7.21 ns | release 1.0 |
| Tuple, match and APB port budgets | 610, 420, 2,000 ps | met at every corner | release 1.0 |
| Clock uncertainty, setup and hold | 30 ps core, 150 ps APB, 8 ps | as specified | release 1.0, sdc check |
| Build throughput | 1,000 tuples per kcycle | 1,000 | release 1.0, bench workload |
| Probe throughput | 1,000 tuples per kcycle | 1,000 | release 1.0, bench workload |
| Probe latency, workload | 10 cycles | 8 | release 1.0, bench workload |
| Probe latency, first match among the first 24 entries of any block | 10 cycles | 10 | release 1.0, bench test=chains |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45 (**missed**) | release 1.0, bench test=chains |
| One cycle for a probe with at most two matches | 1 cycle | 1 for blocks up to 8 entries, ceil(n/8) for n entries beyond (**missed**) | bench test=chains |
| Match queue depth | 8 to 14 records | 14 | RTL, CONFIG register |
| Starting utilization | 52% | 52.5% | release 1.0, floorplan check |
| Aspect ratio, long edges north and south | 1.4 | 1.400 (213.57 x 152.55 um core) | release 1.0, floorplan check |
| Die area (frozen outline) | 35,000 um2 | 34,180 um2 (217.89 x 156.87 um) | release 1.0 |
| SLVT share | 32% of instances | 1.3% | release 1.0, SLVT check |
| Power grid on M7 | 30% of tracks | 24.9% (M5 16.5%, M6 34.5%) | release 1.0, grid track check |
| No shape on M8, M9 and their vias | none | none | release 1.0, GDS layer check |
| Static IR drop per rail | 3% | 2.23% VDD, 2.44% VSS | release 1.0 |
| Planned cells (size check at 1.5 times 34,000) | 51,000 synthesized | 13,673 synthesized, 17,471 placed | release 1.0 |
| Clock tree slew | 60 ps at TT | 33.0 ps | release 1.0, clock tree check |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | release 1.0 |
| Coverage, lines and branches | 90% | 100%, 100% | release 1.0 |

The requirements estimated about 48,000 placed cells. The complete RTL gives about 17,000 with the clock tree and hold buffers, so the planned size was corrected to about 17,000, and nothing is added to reach a size (plan, section Sizing).

## Known misses and weaknesses

- A probe whose first match lies beyond entry 24 of its block leaves its first record 7 + k cycles after acceptance for row set k, over the 10-cycle limit (11 cycles for entries 25 to 32, 45 for the last entry of a 300-entry block). Eight single-port banks give eight entries a cycle. Three designs were tried (interface document, section Throughput and latency, and the design review rows C2 and L1 to L6).
- A probe of a block of more than eight entries occupies one cycle for each row set, ceil(n/8) cycles for n entries (2 or 3 up to 24 entries), even with at most two matches, for the same reason.
- Two mutants survive, both shown by simulation to change nothing at the ports, so no test at the ports can catch them: a version bit of the descriptor word, which reaches only the tags of overflow entries that nothing reads, since the overflow count ends a walk (plan, section Walks and versions), and the descriptor stage's read enable stuck at its initial value, which with the mutant check's start of all ones only adds descriptor reads whose data nothing uses.
- The macros have typical timing views only, so paths through them carry a 10% derate and are estimates, and their power is the figure of the specification on top of Liberty's.
- The kit has no LVS deck and no antenna rules: LVS traced the GDS's metal and vias to the cells' pins, and antennas are not checked. Sign-off's DRC runs the deck on a draw of 71 of the die's 352 windows; the release build passed six draws, whose union sign-off does not report.

Both misses stand in signoff/pending under keys of the project's own.

## Release 1.0

Release 1.0 is commit adc0ff8. It holds the frozen RTL and its testbench, the constraints of both modes, the seven-metal stack script, the flow from synthesis through the ECO stage to the routed database and GDS, the views target, sign-off's configuration and record, and the documents. `make signoff` on a clean checkout rebuilds the routed database, the GDS and every view (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists for timing and LVS, SPEF, SDC by mode and the database) into build/hj_slice/, with a manifest of each file's command and checksum; nothing built is committed. The layout picture above is that build's final DEF, drawn by `make routed-image`.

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
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan and scan check, the macro and supply check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout |
| `make place` | Stack, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock trees, routing, the ECO stage, fill, the final database and the GDS |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, the database and a manifest |
| `make views-readback` | Each view read back by the tool that takes it, and the Liberty models' port arcs compared with the block's own timing |
| `make signoff` | The layout from a clean build to GDS, the whole `signoff run`, the project's own checks and the views |
| `make checks` | The project's own checks on the final layout: floorplan and scan targets, equivalence, scan shift through every chain, four-state reset check, SLVT share, GDS layers and grid track use, clock tree |

`build/` holds every generated file and is not committed.
