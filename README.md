# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port (two 128-bit records a beat, a null beat closing a probe whose last result adds no record), and software controls the slice over APB4. The block is implemented flat on ASAP7 with a seven-metal stack (M1 to M7), with 24 SRAM macros, in two speed grades of the same RTL and pins: 0.938 ns (1.066 GHz, release 1.1) and 0.833 ns (1.2 GHz, release 2.0) at SS, 0.63 V, 100 C.

Release 1.1 (left) and the 1.2 GHz grade (right), wires on M3 to M6:

![release 1.1](doc/layout.png) ![1.2 GHz grade](doc/layout_1200.png)

## Status

Release 2.0 is commit 60397e0, and it is signed off. It adds the 1.2 GHz grade, a new implementation of release 1.1's RTL from synthesis to GDS at 0.833 ns, pin-compatible with release 1.1, and keeps releases 1.0 and 1.1 building and signing off as before. `make signoff` on a clean checkout of 60397e0 with an empty build folder (54 minutes) rebuilt release 1.0 and gave SIGNOFF PASS in `signoff/hj_slice.toml`, applied release 1.1's change and gave SIGNOFF PASS in `signoff/hj_slice_eco.toml`, built the grade from synthesis to GDS and gave SIGNOFF PASS in `signoff/hj_slice_1200.toml`, each within its record; it passed every own check on release 1.1's and the grade's layouts, built and read back the views of both, found the grade's abstract equal to release 1.1's and wrote the grade's reports. `signoff run signoff/hj_slice_1200.toml --release` gave SIGNOFF PASS (30 checks) on the clean build of commit 3d98a42, and `signoff run signoff/hj_slice_eco.toml --release` on that of commit bfcaefc; both builds' layouts equal those of 60397e0 byte for byte. The figures below come from these runs (run record Release 2.0: the 1.2 GHz grade).

Release 1.1 is commit 92bd252 (run record Release 1.1: the status copy change) and release 1.0 is commit adc0ff8. The RTL is frozen since commit 7f5dda1; the grade changes none of it, and the outline is fixed for chip integration at 217.89 x 156.87 um.

Closed: the 1.2 GHz grade at every target that sign-off and the project's checks measure (setup, hold, port budgets of 542 and 373 ps, clock-path slew of 60 ps at every tree pin and corner, drop with the scaled SRAM power, pins and outline of release 1.1); release 1.1 with the release bars, its views read back and its abstract compared with release 1.0's (run record Release 1.1: release bars, views read back and abstracts compared); the probe latency of 10 cycles for every probe whose first match lies among the first 24 entries of its block; the hand-off views of every release; and the integration notes.

Open: the CMD_BUSY tail of the grade, which the locked testbench does not measure at 0.833 ns; and two limits of the specification that eight single-port bank macros cannot reach, in both grades, listed below with their figures and in the pending list under the project's own keys, which the verdict does not judge. Every other target in the table below is met in both grades.

## The 1.2 GHz grade

- The grade is built by the released flow scripts with `make GRADE=1200`, into build/hj_slice_1200/, from the patched sources that `make eco-source` writes. Its settings are in `flow/grade_1200.mk`: core period 833 ps, tuple and match budgets of 542 and 373 ps, the crossings bounded by one core period, a 60 ps limit on every clock path, double spacing on the clock trunks, an M5 keepout inside the register files' pin edges, and the pins of the released floorplan. Each script takes the setting from a variable whose default keeps releases 1.0 and 1.1 as they were (their DEFs rebuild byte for byte).
- The constraints are the same files for every configuration; each configuration's `[[mode]]` gives its period, budgets, crossings' bound and, for the grade, the clock-path slew limit as vars.
- Sign-off reads the grade's layout through the seven-metal technology LEF, since the clock rule has widths for M1 to M7 only (run record Clock rule of the 1.2 GHz grade). Its [frozen] table keeps ports, pins, pin order and outline against release 1.1's final layout, and `make check-lef-compare` finds the grade's abstract equal to release 1.1's in outline and every pin.
- Synthesis at 833 ps gave 13,591 cells against 13,545 for the same RTL at 938 ps. The first layouts, the keepout and the ECO stage's further routing rounds are in the run record First placement of the 1.2 GHz grade, and the drop in the run record Static drop of the 1.2 GHz grade.
- The chip's requirements differ from release 1.1's only in the port budgets (542 ps on the partitioner's side, 68 ps less, and 373 ps on the match consumer's), the power (156.5 mW) and the drop share it leaves to the chip (integration notes, section The 1.2 GHz grade (release 2.0)).

## Targets and results

Figures are those of the clean builds of commits 3d98a42 and 60397e0 (the same layouts): release 1.1's layout in `signoff/hj_slice_eco.toml` and the grade's in `signoff/hj_slice_1200.toml --release`, with the own checks on each, unless another run is named. Where one limit is given it holds for both.

| Target | Limit | Release 1.1 (0.938 ns) | 1.2 GHz grade (0.833 ns) | Run |
|---|---|---|---|---|
| Setup at SS, func, 5% OCV (10% on the macros) | 0 ps | +48.4 ps | +20.9 ps | sign-off |
| Setup at TT and FF, func | 0 ps | +122.4, +160.3 ps | +95.2, +131.2 ps | sign-off |
| Hold at SS and FF, both modes | 0 ps | +33.4, +12.5 ps | +31.7, +12.6 ps | sign-off |
| Setup in shift | 0 ps | +7.21 ns | +7.22 ns | sign-off |
| Tuple and match port budgets, in and out | 610, 420 ps; grade 542, 373 ps | met at every corner | met at every corner; closes up to 560.8 ps (tuple in), 650.0 (tuple out), 489.8 (match in), 549.4 (match out) at SS | sign-off; port margin report |
| APB port budget | 2,000 ps | met | met | sign-off |
| Crossings' bound, one core period | 938 ps; grade 833 ps | 938 ps | 833 ps as sign-off read it | sign-off's SDC |
| Clock uncertainty, setup and hold | 30 ps core, 150 ps APB, 8 ps | as specified | as specified | sdc check |
| Build throughput | 1,000 tuples per kcycle | 1,000 | 1,000 | bench workload |
| Probe throughput | 1,000 tuples per kcycle | 1,000 | 1,000 | bench workload |
| Probe latency, workload | 10 cycles | 8 | 8 | bench workload |
| Probe latency, first match among the first 24 entries of any block | 10 cycles | 10 | 10 | bench test=chains |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45 (**missed**) | the same (**missed**) | bench test=chains |
| One cycle for a probe with at most two matches | 1 cycle | 1 up to 8 entries, ceil(n/8) beyond (**missed**) | the same (**missed**) | bench test=chains |
| CMD_BUSY after a command's end | 12 `pclk` edges | 12 | not measured by the locked bench at 0.833 ns (pending) | FIGURE cmd_busy_tail_pclk |
| Match queue depth | 8 to 14 records | 14 | 14 | RTL, CONFIG register |
| Starting utilization | 52% | 52.5% | 52.5% | floorplan check |
| Aspect ratio, long edges north and south | 1.4 | 1.400 (213.57 x 152.55 um core) | the same | floorplan check |
| Die (frozen outline) | 35,000 um2; grade 217.89 x 156.87 um | 34,180 um2 | 217.89 x 156.87 um, pins, pin order and outline of release 1.1 | sign-off's goals and frozen check |
| Pin-compatible abstract | release 1.1's | release 1.0's, equal | release 1.1's, equal (485 pins) | abstract comparison |
| SLVT share | 32% of instances | 1.3% | 1.2% (221 cells, on paths of 25 ps or more) | SLVT check and report |
| Power grid on M7 | 30% of tracks | 24.9% (M5 16.5%, M6 34.5%) | the same grid, 24.9% | grid track check |
| No shape on M8, M9 and their vias | none | none | none | GDS layer check |
| Static IR drop per rail | 3% | 2.23% VDD, 2.44% VSS | 2.51% VDD, 2.67% VSS (SRAM power scaled by 1.2/1.066) | sign-off |
| Planned cells (size check at 1.5 times 34,000) | 51,000 synthesized | 13,521 synthesized, 17,487 placed | 13,567 synthesized, 17,820 placed | sign-off |
| Clock slew at registers' clock pins, TT | 60 ps | 33.0 ps | 36.4 ps | sign-off's clocks check |
| Clock slew at any pin of the trees, SS, TT, FF | none set; grade 60 ps in the SDC | 59.4, 50.7, 47.5 ps (not judged) | 57.5, 39.8, 31.1 ps | own clock tree check |
| Clock insertion and skew of `clk`, SS | none | 231.2 ps, 21.8 ps | 277.1 ps, 22.8 ps | own clock tree check |
| Power at the workload, TT | none | 139.26 mW (macros 129.23 mW) | 156.52 mW (macros 144.95 mW) | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off |

Release 1.0's configuration gave SIGNOFF PASS in the same run with its recorded figures (setup +49.4 ps, hold +12.5 ps, 139.25 mW, mutants 30 of 30). The requirements estimated about 48,000 placed cells. The complete RTL gives about 17,000 with the clock tree and hold buffers, so the planned size was corrected to about 17,000, and nothing is added to reach a size (plan, section Sizing).

## Known misses and weaknesses

- A probe whose first match lies beyond entry 24 of its block leaves its first record 7 + k cycles after acceptance for row set k, over the 10-cycle limit (11 cycles for entries 25 to 32, 45 for the last entry of a 300-entry block). Eight single-port banks give eight entries a cycle. Three designs were tried (interface document, section Throughput and latency, and the design review rows C2 and L1 to L6).
- A probe of a block of more than eight entries occupies one cycle for each row set, ceil(n/8) cycles for n entries (2 or 3 up to 24 entries), even with at most two matches, for the same reason.
- One mutant survives in release 1.1's configuration: the term `~status_request_synced` of the change's `status_release` stuck at 1. The `+copies` sequence and the first-read check of every command were tried on it. It changes no output, because the mirror is loaded only after a status acknowledge has fallen, so waiting for the fall before the load adds nothing; the term is redundant in the change as built. Mutant 19 (the descriptor read enable) is caught in release 1.1 by the idle-read check, and no longer by chance timing.
- `presetn` during a command or the wait after it lets CMD_BUSY fall without a fresh copy, as in release 1.0, and the copies can then show the state from before the command's end for one copy cycle (design review row E1). The interface document gives the case.
- At SS a change of `scan_en` needs 1,089.9 ps to settle before the next `clk` edge in release 1.1, more than the 938 ps period, and 1,043.4 ps in the grade against 833 ps, so a function-rate capture cannot follow the fall of `scan_en` in the next cycle (run record Settling time of scan_en; the grade's in `make GRADE=1200 scan-enable-report`).
- In releases 1.0 and 1.1 the own clock tree check reads the slew at every pin of the tree but judges no limit, since their SDC sets none; the grade's SDC sets 60 ps on every clock path, which the check judges. The grade's worst pin is 57.5 ps at SS, 2.5 ps under it.
- The locked testbench measures how many `pclk` edges CMD_BUSY stays 1 after a command's end only at release 1.1's rates (`clk` 0.928 to 0.948 ns), so at 0.833 ns it neither prints nor bounds that tail; the first-read checks after every command still run. The bench needs a change for the grade and is locked, so the item stays in the pending list (`cmd_busy_tail_1200`). One of the grade's twelve bench runs keeps `clk` at 4.73 ns, as in release 1.1, since it tests a slow core clock.
- Sign-off reads the grade's clock trunks, routed under a rule of double spacing, against the LEF's default spacing only ("nets with a non-default rule were held to the LEF's spacing, not to that rule's"); the double spacing is the router's and no check confirms it (run record Clock rule of the 1.2 GHz grade).
- The grade's drop of 2.67% on VSS leaves the chip 0.33% of the supply where release 1.1 leaves 0.5%. M5 straps over the register files, where the drop peaks, moved it by under 0.1 point and were taken out (run record Static drop of the 1.2 GHz grade).
- The grade's port margins come from the flow's extraction, about 7% more capacitance than sign-off's, so they err low.
- The idle-read rule of the testbench judges a cycle idle only 16 cycles after the last activity, so short gaps between tuples are counted only inside its exact-count spans; back-to-back traffic under back-pressure and passes started by probes are not counted exactly.
- The macros have typical timing views only, so paths through them carry a 10% derate and are estimates, and their power is the figure of the specification on top of Liberty's.
- The kit has no LVS deck and no antenna rules: LVS traced the GDS's metal and vias to the cells' pins, and antennas are not checked. Sign-off's DRC runs the deck on a draw of 71 of the die's 352 windows.

The misses and the grade's unmeasured tail stand in signoff/pending under keys of the project's own.

## Releases

Release 2.0 is commit 60397e0. `make signoff` on a clean checkout rebuilds release 1.0's routed database and runs its configuration, applies the change and runs release 1.1's configuration, builds the grade from synthesis to GDS and runs its configuration (each must give SIGNOFF PASS), runs the project's own checks on release 1.1's and the grade's layouts (`make eco-checks`, `make GRADE=1200 checks`), builds the views of both (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists for timing and LVS, SPEF, SDC by mode, the database and a manifest) into build/hj_slice_eco/views/ and build/hj_slice_1200/views/, reads them back, compares the grade's abstract with release 1.1's and writes the grade's port margins, SLVT list and `scan_en` settling. Nothing built is committed. Release 1.1 is commit 92bd252 and release 1.0 is commit adc0ff8.

## Documents

- [Plan of hj_slice](doc/plan.rst): the specification of the internals, with the floorplan, clocking, budgets, sizing and RTL freeze.
- [Interface of hj_slice](doc/interface.rst): ports, registers, resets, beats and the outcome of every case where requests meet.
- [Design review](doc/design_review.rst): the review findings and the runs that cover them.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, resets, scan, power and views for chip integration.
- [Open items](signoff/pending): sign-off's pending list, with the project's own misses.
- [Runs](runs/): the table of layout runs (runs.csv), sign-off's record (signoff.csv) and a record of each run that decided something, the grade's in runs/grade_1200_*.rst and runs/release_2_0.rst.
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step.

## Building and checking

The project needs the machine's sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (see tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: it runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on all three configurations, the flow through placement of release 1.0 and of the grade, the floorplan and scan check, the macro and supply check, equivalence of each placed netlist with its RTL, the early sign-off of both placed layouts and the failing cases of the own checks; it ends by naming the steps that ran (11 minutes on commit 3d98a42) |
| `make place` | Stack, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock trees, routing, the ECO stage, fill, the final database and the GDS |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, the database and a manifest |
| `make views-readback` | Each view read back by the tool that takes it, and the Liberty models' port arcs compared with the block's own timing |
| `make signoff` | Release 2.0: releases 1.0 and 1.1 and the grade from a clean build to GDS, the whole `signoff run` of the three configurations, the own checks, views and read-back of release 1.1 and the grade, the abstracts' comparisons and the grade's reports |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-gds` | The patched copy, its synthesis, the ECO script on release 1.0's final database, and its GDS |
| `make eco-checks`, `eco-views`, `eco-views-readback` | The own checks, the hand-off views and their read-back on release 1.1's layout |
| `make GRADE=1200 final`, `checks`, `views`, `views-readback` | Any stage or check of the 1.2 GHz grade, in build/hj_slice_1200/, with the settings of `flow/grade_1200.mk` (its floorplan needs the released floorplan, `make floorplan`) |
| `make GRADE=1200 report-port-margins`, `report-slvt` | The largest port delays at which the grade still closes, at SS, TT and FF, and where its SLVT cells went |
| `make check-lef-compare LEF_REFERENCE=... LEF_CANDIDATE=...` | Outline and every pin of two abstracts compared |
| `make scan-enable-report` | The settling time of `scan_en` at every scan and test enable, at SS and FF |
| `make checks` | The project's own checks on the final layout: floorplan and scan targets, equivalence, scan shift through every chain, four-state reset check, SLVT share, GDS layers and grid track use, clock tree |

`build/` holds every generated file and is not committed.
