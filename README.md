# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port, and software controls the slice over APB4. The block is flat on ASAP7 with M1 to M7 only and 24 SRAM macros, at SS, 0.63 V, 100 C.

Release 4.0 at 1.066 GHz, at 1.2 GHz and on the compact outline at 1.066 GHz, wires on M3 to M6:

<img src="doc/layout_1066.png" width="260"> <img src="doc/layout_1200.png" width="260"> <img src="doc/layout_compact.png" width="238">

## Status

Release 4.0 is commit 5e07cf8. It mends the register file across resets: a write acts on no `pclk` edge at which the APB side is in reset, and CMD_ABORTED also follows the core's busy level after `presetn` (`eco/register_reset/`, design review, section Release 4.0). Three layouts of the mended function ship, each built from synthesis to GDS and each signed off with SIGNOFF PASS: 1.066 GHz in the planned outline (`signoff/hj_slice_1066.toml`), the 1.2 GHz grade at 0.833 ns (`signoff/hj_slice_1200.toml`) and the compact derivative at 0.938 ns on a die 17.1% smaller (`signoff/hj_slice_compact.toml`). They replace the layouts of releases 1.1, 2.1 and 3.0, and DROP_COUNT saturates in all three. The figures below come from `make signoff` of commit 5e07cf8 on a clean checkout, which gave SIGNOFF PASS in all five configurations (releases 1.0 and 1.1 and the three layouts) within their records and passed every own check (run record Release 4.0). `signoff run CONFIG --release` passed on the release run's build for each of the three layouts. CI passed on commit 8c96e28, the release record, in 15.7 minutes beside a sign-off run, and alone on 2b59a2e in 14.3 minutes. The commits after release 4.0 change only documents and run records; commit 2b59a2e adds to the interface document (section Throughput and latency) what a cycle with `s_tuple_tvalid` low does to later probes. No figure here changed.

## Targets and results

| Target | Limit | 1.066 GHz | 1.2 GHz | Compact |
|---|---|---|---|---|
| Sign-off, both modes, SS, TT, FF | SIGNOFF PASS | PASS | PASS | PASS |
| Core clock period at SS | 938 ps; 1.2 GHz: 833 ps | 938 ps | 833 ps | 938 ps |
| APB clock and scan shift periods | 5.0, 10.0 ns | 5.0, 10.0 ns | 5.0, 10.0 ns | 5.0, 10.0 ns |
| Setup at SS, function mode, 5% OCV | 0 ps | +60.0 ps | +23.3 ps | +38.5 ps |
| Setup at SS, shift mode | 0 ps | +7.24 ns | +7.08 ns | +7.22 ns |
| Hold at SS and FF, both modes | 0 ps | +30.9, +12.0 ps | +26.4, +9.5 ps | +34.3, +12.6 ps |
| Uncertainty, setup core and APB, hold | 30, 150, 8 ps | 30, 150, 8 ps | 30, 150, 8 ps | 30, 150, 8 ps |
| Tuple port budget in and out, largest closing at SS | 610 ps; 1.2 GHz: 542 ps | 666.9, 758.9 ps | 561.8, 651.7 ps | 651.7, 772.5 ps |
| Match port budget in and out, largest closing at SS | 420 ps; 1.2 GHz: 373 ps | 594.1, 668.6 ps | 494.6, 546.7 ps | 625.5, 720.5 ps |
| APB budget in and out, largest closing at SS | 2,000 ps | 4,223.2, 4,651.6 ps | 4,060.0, 4,624.2 ps | 4,204.8, 4,641.4 ps |
| Build and probe throughput | 1,000 tuples per 1,000 cycles | 1,000, 1,000 | 1,000, 1,000 | 1,000, 1,000 |
| Probe latency, first match in the first 24 entries | 10 cycles | 10 (workload 8) | 10 (workload 8) | 10 (workload 8) |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45: **missed** | **missed**, as 1.066 GHz | **missed**, as 1.066 GHz |
| Cycles for a probe with at most two matches | 1 | ceil(n/8) for n entries: **missed** above 8; k for an overflow chain of k entries: **missed** above 1 (108 cycles for 40 probes behind 3) | **missed**, as 1.066 GHz | **missed**, as 1.066 GHz |
| Match queue depth | 8 to 14 records | 14 | 14 | 14 |
| CMD_BUSY after a command's end | 12 `pclk` edges | 12 | 12 | 12 |
| DROP_COUNT past 65,535 drops | holds 0xFFFF | holds 0xFFFF | holds 0xFFFF | holds 0xFFFF |
| Starting utilization | 52%; compact: 63% | 52.5% | 52.5% | 63.5% |
| Aspect ratio of the core, long edges north and south | 1.4 | 1.400 | 1.400 | 1.413 (die 1.400) |
| Die | 35,000 um2; 1.2 GHz: 1.066 GHz's; compact: 29,000 um2 | 34,180 um2 | 34,180 um2 | 28,345 um2 |
| SLVT share of instances | 32% | 0.7% | 0.9% | 1.1% |
| Static IR drop, VDD and VSS | 3% | 2.23%, 2.37% | 2.51%, 2.67% | 1.97%, 2.20% |
| Power grid share of M7 tracks | 30% | 24.9% | 24.9% | 29.5% |
| Shapes on M8, M9 and their vias | none | none | none | none |
| Cells, synthesized and placed | ceiling `cells` = 34,000, sign-off's bar at 1.5 times it; the plan estimates about 17,000 | 13,484, 18,129 | 13,705, 18,278 | 13,484, 18,047 |
| Spare groups within reach of every cell outside the macro channels, nearest and second | 20, 35 um | 18.38, 32.76 um | 18.16, 32.88 um | 17.35, 31.78 um |
| Mutants caught, all and control, at seed 0 and over seeds 1 to 10 | 26 of 30, 14 of 20 each draw | 29, 20; 296 of 300, 196 of 200 | 29, 20; not drawn | 29, 20; not drawn |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |

The port figures come from the flow's extraction (`make report-port-margins`). The requirements estimated about 48,000 placed cells. The complete RTL gives about 18,000 with the clock tree, hold buffers and spare groups, so the planned size was corrected and nothing is added to reach a size (plan, section Sizing). The further figures (clock trees, power, abstracts) and the worst paths of each layout are in the release notes. Sign-off's mutant draws with seeds 1 to 10 ran on the 1.066 GHz configuration only (`make mutant-draws DRAW_CONFIGS=hj_slice_1066`, `runs/mutant_draws_release_4_0.csv`) and gave release 3.2's figures and eight survivors. The other two read the same sources and testbench and were not drawn.

## Open items

- `probe_latency_long_blocks`: latency beyond entry 24 of a block, eight single-port banks give eight entries a cycle (interface, section Throughput and latency).
- `probe_cycles_long_blocks`: ceil(n/8) cycles for a block of n entries, for the same reason (same section).
- `probe_cycles_overflow_chain`: a probe behind an overflow chain of k entries takes k - 1 more cycles until the next pass, since the chain's entries lie in one single-port macro (same section). The check stays in as a listed miss (`make bench-misses`, in CI).
- `probe_count_at_port`: BUILD_COUNT and PROBE_COUNT count a tuple as it leaves the hash stage, so a read misses up to three tuples held at the input behind back-pressure, for as long as the hold lasts (interface, section Registers). The check stays in as a listed miss (`make bench-misses`, in CI), outside sign-off's runs.
- Known weaknesses (25, among them `scan_en` settling in more than a period at SS, CMD_ABORTED near `presetn`'s end, the survivor of seed 0 and eight survivors of release 3.2's draws, none proved): the release notes, section Known weaknesses, name the section that describes each.

The items stand in `signoff/pending` under the project's own keys, which the verdict does not judge.

## Building

The project needs the sign-off command `signoff` (only its SIGNOFF PASS signs off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test (`make ci`): sign-off's lock, design, bench, coverage and mutant checks on the five configurations, the flow through placement of release 1.0, the 1.066 GHz layout and the grade with the floorplan, scan, supply and equivalence checks, and the early sign-off, in 16 minutes beside a sign-off run (release 4.0). It also runs the testbench's listed misses (`make bench-misses`) |
| `make signoff` | Releases 1.0 and 1.1 and the three layouts of release 4.0 from a clean checkout to GDS, the whole `signoff run` of the five configurations, the own checks, views and read-back of release 1.1 and the three layouts, and the abstract comparisons. Alone on this machine (15 cores, 47 GB) it took 66 minutes for release 4.0, with no more than two sign-off runs at once (29.6 GB at most in use), and left 12 GB in build/. It needs 60 GB free, and nothing heavy should run beside it |
| `make GRADE=1066 views`, `make GRADE=1200 views`, `make GRADE=compact views` | The hand-off views of the three layouts (GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, database, manifest) in build/hj_slice_1066/views/, build/hj_slice_1200/views/ and build/hj_slice_compact/views/ |

The other commands are in the release notes, section Commands, and the make includes in `mk/`. Release 2.1's metal-only change (`make GRADE=1200 eco-drop-count`) stays in the tree outside `make signoff` and CI and runs at commit 79e7feb.

## Documents

- [Plan of hj_slice](doc/plan.rst): the specification of the internals, with floorplan, clocking, budgets and sizing.
- [Interface of hj_slice](doc/interface.rst): ports, registers, resets and the outcome of every case where requests meet.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, resets, scan, power and views for the chip.
- [Releases of hj_slice](doc/releases.rst): each release's commit, settings and build, the worst paths, further figures and commands.
- [Design review](doc/design_review.rst): the findings and the runs that cover them.
- [Runs](runs/): the table of runs (runs.csv), sign-off's record (signoff.csv) and a record of each run that decided something.
