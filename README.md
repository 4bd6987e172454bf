# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator: it hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port (two 128-bit records a beat), and software controls the slice over APB4. The block is implemented flat on ASAP7 with a seven-metal stack (M1 to M7) at 0.938 ns (1.066 GHz) at SS, 0.63 V, 100 C, with 24 SRAM macros.

![layout](doc/layout.png)

## Status

The RTL, testbench, constraints, stack script and the flow from synthesis to a routed GDS are in place, and the block is **not signed off**. The last whole sign-off run (runs/signoff_full1.rst, layout of commit c4a81b6) passed 25 checks, including setup and hold in both modes, clocks, equivalence, crossings, gate simulation, routing, DRC and LVS. What is still open is listed in signoff/pending and summarised here:

- static IR drop, 6.5% in that run, is 2.24% (VDD) and 2.38% (VSS) with the strengthened grid (runs/ir_feed_rows.rst); that layout has not yet been through a whole sign-off run;
- the testbench's ten runs, coverage (at least 90% of lines and branches) and the mutant check pass on the current RTL; two mutants survive and are listed weaknesses: a version bit of the descriptor, which reaches only the overflow tags that nothing reads (plan, section Walks and versions), and the descriptor stage's read-enable register stuck at its hold value, which no run has yet told apart at the ports;
- a probe of a block of more than 24 entries leaves its first record later than 10 cycles (interface document, section Throughput and latency);
- the design is about 17,000 placed cells where about 48,000 were planned (the plan's unit estimates were high; nothing is added to reach a size).

The block is flat, so there is no hierarchy to time flat.

The figures below come from the whole sign-off run on the routed layout of commit c4a81b6 (runs/signoff_full1.rst) and the runs it names; the RTL has had fixes since, and the next layout run follows them.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | 0 ps | +58.5 ps | signoff_full1 |
| Hold at SS and FF | 0 ps | +10.9 ps (FF) | signoff_full1 |
| Setup and hold in shift | 0 ps | met | signoff_full1 |
| Tuple, match and APB port budgets | 610, 420, 2,000 ps | met | signoff_full1 |
| Build throughput | 1,000 tuples per kcycle | 1,000 | signoff_full1, bench workload |
| Probe throughput | 1,000 tuples per kcycle | 1,000 | signoff_full1, bench workload |
| Probe latency | 10 cycles | 8 | signoff_full1, bench workload |
| Starting utilization | 52% | 52.6% | floorplan_52 |
| Aspect ratio, long edges north and south | 1.4 | 1.40 (212.8 x 152.0 um core) | floorplan_52 |
| SLVT share | 32% of instances | 0.7% | signoff_route |
| Power grid on M7 | 30% of tracks | 24.9% | ir_feed_rows, check-gds-layers |
| No shape on M8, M9 and their vias | none | none | check-gds-layers |
| Static IR drop per rail | 3% | 2.24% VDD, 2.38% VSS | ir_feed_rows |
| Placed cells | about 48,000 | 16,985 and 6,354 taps (open) | signoff_route |
| Match queue depth | 8 to 14 records | 14 (the runs above used 12) | RTL, doc/plan.rst section Sizing |

Figures come from the runs named, which are recorded in runs/ with their commits.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan and specification of the internals, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the outcome of every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [signoff/pending](signoff/pending): every open item, with its figure and cause.
- [runs/](runs/): the table of layout runs and a record of each run that decided something.
- [tools/README.rst](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step.

## Building and checking

The tools the project needs are the machine's sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: it runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan and scan check, the macro and supply check, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout (about 10 minutes) |
| `make place` | Stack, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock trees, routing, fill, the final database and the GDS |
| `make signoff` | The layout from a clean build to GDS, the whole `signoff run` and the project's own checks |
| `make checks` | The project's own checks on the final layout: scan shift through every chain, four-state reset check, SLVT share, GDS layers and grid track use, clock tree |

`build/` holds every generated file and is not committed.
