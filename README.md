# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port, and software controls the slice over APB4. The block is flat on ASAP7 with M1 to M7 only and 24 SRAM macros, at SS, 0.63 V, 100 C.

Release 1.1 (1.066 GHz), release 2.1 (1.2 GHz) and release 3.0 (1.066 GHz, compact), wires on M3 to M6:

<img src="doc/layout.png" width="260"> <img src="doc/layout_1200.png" width="260"> <img src="doc/layout_compact.png" width="238">

## Status

Three layouts ship, each signed off with SIGNOFF PASS: release 1.1 (commit 92bd252, 0.938 ns, `signoff/hj_slice_eco.toml`), release 2.1 (commit 6d110b3, the 1.2 GHz grade at 0.833 ns with a metal-only change, `signoff/hj_slice_1200_eco.toml`) and release 3.0 (commit a6d8457, 0.938 ns on a die 17.1% smaller, `signoff/hj_slice_compact.toml`). Release 3.2 is commit 79e7feb. Its layouts are release 3.0's, byte for byte: it adds testbench checks against the survivors of sign-off's further mutant draws (`bench/`, plan, section Checks of release 3.2) and changes no RTL, constraint, flow setting, limit or layout. The figures below come from `make signoff` of commit 79e7feb on a clean checkout, which gave SIGNOFF PASS in all five configurations, within their records, passed every own check and gave release 3.0's five final DEFs (run record Release 3.2). Every figure of sign-off's reports there equals release 3.1's run but the testbench's run time, and the timing reports of the shipped layouts are byte for byte those of release 3.1. Commits after 79e7feb add the equivalence jobs of the survivors (`tools/proofs.mk`), the tables of the draws with a separator change in their script, and documents, and change nothing that `make signoff` builds or runs. CI passed on commit ceb3ba0, the last commit before the documents of the release (run record Release 3.2).

## Targets and results

| Target | Limit | Release 1.1 | Release 2.1 | Release 3.0 |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT, FF | SIGNOFF PASS | PASS | PASS | PASS |
| Core clock period at SS | 938 ps; 2.1: 833 ps | 938 ps | 833 ps | 938 ps |
| APB clock and scan shift periods | 5.0, 10.0 ns | 5.0, 10.0 ns | 5.0, 10.0 ns | 5.0, 10.0 ns |
| Setup at SS, function mode, 5% OCV | 0 ps | +48.4 ps | +25.7 ps | +41.1 ps |
| Setup at SS, shift mode | 0 ps | +7.21 ns | +7.22 ns | +7.18 ns |
| Hold at SS and FF, both modes | 0 ps | +33.4, +12.5 ps | +31.5, +11.6 ps | +32.0, +13.1 ps |
| Uncertainty, setup core and APB, hold | 30, 150, 8 ps | 30, 150, 8 ps | 30, 150, 8 ps | 30, 150, 8 ps |
| Tuple port budget in and out, largest closing at SS | 610 ps; 2.1: 542 ps | 662.4, 757.9 ps | 564.8, 661.8 ps | 647.7, 730.3 ps |
| Match port budget in and out, largest closing at SS | 420 ps; 2.1: 373 ps | 590.3, 643.7 ps | 487.3, 561.1 ps | 620.1, 717.2 ps |
| APB budget in and out, largest closing at SS | 2,000 ps | 4,201.7, 4,655.2 ps | 4,206.6, 4,665.9 ps | 4,164.6, 4,648.2 ps |
| Build and probe throughput | 1,000 tuples per 1,000 cycles | 1,000, 1,000 | 1,000, 1,000 | 1,000, 1,000 |
| Probe latency, first match in the first 24 entries | 10 cycles | 10 (workload 8) | 10 (workload 8) | 10 (workload 8) |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45: **missed** | **missed**, as 1.1 | **missed**, as 1.1 |
| Cycles for a probe with at most two matches | 1 | ceil(n/8) for n entries: **missed** above 8 | **missed**, as 1.1 | **missed**, as 1.1 |
| Match queue depth | 8 to 14 records | 14 | 14 | 14 |
| CMD_BUSY after a command's end | 12 `pclk` edges | 12 | 12 (base: not measured) | 12 |
| DROP_COUNT past 65,535 drops | holds 0xFFFF from 2.1 | wraps | holds 0xFFFF | holds 0xFFFF |
| Starting utilization | 52%; 3.0: 63% | 52.5% | 52.5% | 63.5% |
| Aspect ratio of the core, long edges north and south | 1.4 | 1.400 | 1.400 | 1.413 (die 1.400) |
| Die | 35,000 um2; 2.1: 1.1's; 3.0: 29,000 um2 | 34,180 um2 | 34,180 um2 | 28,345 um2 |
| SLVT share of instances | 32% | 1.3% | 1.5% | 0.8% |
| Static IR drop, VDD and VSS | 3% | 2.23%, 2.44% | 2.51%, 2.67% | 1.98%, 2.21% |
| Power grid share of M7 tracks | 30% | 24.9% | 24.9% | 29.5% |
| Shapes on M8, M9 and their vias | none | none | none | none |
| Cells, synthesized and placed | ceiling `cells` = 34,000, sign-off's bar at 1.5 times it; the plan estimates about 17,000 | 13,521, 17,487 | 13,543, 18,202 | 13,480, 18,220 |
| Spare groups within reach of every cell outside the macro channels, nearest and second | 20, 35 um (2.1, 3.0) | none | 18.25, 32.97 um | 18.20, 30.64 um |
| Metal-only change: cells changed, nets routed again | 0; 30 (2.1) | none | 0; 30 | none |
| Mutants caught, all and control, at seed 0 and over seeds 1 to 10 (3.2) | 26 of 30, 14 of 20 each draw | 29, 20; 296 of 300, 196 of 200 | 29, 20; 296 of 300, 196 of 200 | 29, 20; 296 of 300, 196 of 200 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |

Port budgets of release 2.1 are those of its base, whose layout the change leaves as it is outside 30 nets, and the port figures come from the flow's extraction (`make report-port-margins`). The requirements estimated about 48,000 placed cells. The complete RTL gives about 17,000 with the clock tree and hold buffers, so the planned size was corrected and nothing is added to reach a size (plan, section Sizing). The further figures (clock trees, power, abstracts, masks) and the worst paths of each layout are in the release notes.

## Open items

- `probe_latency_long_blocks`: latency beyond entry 24 of a block, eight single-port banks give eight entries a cycle (interface, section Throughput and latency).
- `probe_cycles_long_blocks`: ceil(n/8) cycles for a block of n entries, for the same reason (same section).
- `cmd_busy_tail_1200`: the grade's base runs release 1.1's locked testbench, which bounds the CMD_BUSY tail only at 1.066 GHz; release 2.1's configuration bounds it (plan, section The change of release 2.1).
- `probe_count_at_port`: BUILD_COUNT and PROBE_COUNT count a tuple as it leaves the hash stage, so a read misses up to three tuples held at the input behind back-pressure, for as long as the hold lasts (interface, section Registers). The check stays in as a listed miss (`make bench-misses`, in CI), outside sign-off's runs, and the RTL is frozen in release 3.2.
- Known weaknesses (23, among them `scan_en` settling in more than a period at SS, the survivor of seed 0 and eight survivors of seeds 1 to 10, none proved): the release notes, section Known weaknesses, name the section that describes each.

The items stand in `signoff/pending` under the project's own keys, which the verdict does not judge.

## Building

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test (`make ci`): sign-off's lock, design, bench, coverage and mutant checks on all five configurations, the flow through placement with the floorplan, scan, supply and equivalence checks, and the early sign-off, in 14 minutes alone and 18 minutes beside a sign-off run (release 3.2). It also runs the testbench's listed miss (`make bench-misses`) |
| `make signoff` | Every level from a clean checkout to GDS, the whole `signoff run` of the five configurations, the own checks, views and read-back of releases 1.1, 2.1 and 3.0 and of the grade's base, and the abstract comparisons. Alone on this machine (15 cores, 47 GB) it took 109 and 122 minutes in two runs of release 3.1, and 134 minutes for release 3.2 with other heavy work beside it, and left 12 GB in build/. It needs 60 GB free, and nothing heavy should run beside it |
| `make eco-views`, `make GRADE=1200 change-views`, `make GRADE=compact views` | The hand-off views of releases 1.1, 2.1 and 3.0 (GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, database, manifest) in the release's build folder under views/ |

The other commands are in the release notes, section Commands, and the make includes in `mk/`.

## Documents

- [Plan of hj_slice](doc/plan.rst): the specification of the internals, with floorplan, clocking, budgets and sizing.
- [Interface of hj_slice](doc/interface.rst): ports, registers, resets and the outcome of every case where requests meet.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, resets, scan, power and views for the chip.
- [Releases of hj_slice](doc/releases.rst): each release's commit, settings and build, the worst paths, further figures and commands.
- [Design review](doc/design_review.rst): the findings and the runs that cover them.
- [Runs](runs/): the table of runs (runs.csv), sign-off's record (signoff.csv) and a record of each run that decided something.
