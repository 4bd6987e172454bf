# Tholos-HJ hash-join slice

`hj_slice` is the build and probe slice of a hash-join accelerator. It hashes build tuples (32-bit key, 32-bit row ID) into 512 buckets, compacts each bucket's chain into a contiguous block of an eight-bank bucket store, and answers probes at one tuple a cycle by comparing up to eight keys in parallel. Late inserts go to an overflow chain that probes walk until the next relink pass folds it in. Tuples arrive on a 64-bit AXI4-Stream port, match records leave on a 256-bit AXI4-Stream port (two 128-bit records a beat, a null beat closing a probe whose last result adds no record), and software controls the slice over APB4. The block is implemented flat on ASAP7 with a seven-metal stack (M1 to M7), with 24 SRAM macros, in two speed grades with the same pins, 0.938 ns (1.066 GHz, release 1.1) and 0.833 ns (1.2 GHz, release 2.1, whose DROP_COUNT saturates) at SS, 0.63 V, 100 C, and in a compact derivative of release 2.1's function at 1.066 GHz on a die 17.1% smaller (release 3.0).

Release 1.1, the 1.2 GHz grade of release 2.1 and the compact derivative of release 3.0, left to right, wires on M3 to M6; the spare groups are in runs/spare_groups_1200.png:

<img src="doc/layout.png" width="300"> <img src="doc/layout_1200.png" width="300"> <img src="doc/layout_compact.png" width="275">

## Status

Release 3.0 is commit a6d8457, the compact derivative: release 2.1's function (release 1.1's RTL with the status copy and DROP_COUNT changes) built again from synthesis at release 1.1's 1.066 GHz targets on a die of 199.206 x 142.29 um (28,345 um2, against 34,180 um2), with release 1.1's macro rows, ports, pin edges and pin order, 30 spare groups and 44 feed points. Release 2.1 (commit 6d110b3) still ships the 1.2 GHz grade, release 1.1 (commit 92bd252) the 1.066 GHz slice on its own outline, and release 1.0 is commit adc0ff8; release 2.0's grade (commit 60397e0) is not shipped again. The RTL is frozen since commit 7f5dda1; the changes stand as patches in eco/ and eco/drop_count/.

`make signoff` on a clean checkout of a6d8457 with an empty build folder (106 minutes) rebuilt releases 1.0 and 1.1 byte for byte, the grade's base and change byte for byte as in release 2.1, and the compact derivative from synthesis to GDS, and gave SIGNOFF PASS in all five configurations, `signoff/hj_slice.toml`, `hj_slice_eco.toml`, `hj_slice_1200.toml`, `hj_slice_1200_eco.toml` and `hj_slice_compact.toml`, each within its record; the change's sign-off started after the base's had ended and the derivative's after the change's. Every own check passed on the four layouts of release 1.1, the base, the change and the derivative, the floorplan check refused the derivative's layout at 52%, the views of all four were built and read back, the abstracts of the base and the change equal release 1.1's and the derivative's keeps its pins by edge and order, and the router's own check found no marker over the whole die of any of the four. `signoff run signoff/hj_slice_compact.toml --release` gave SIGNOFF PASS (30 checks) on the development build whose layout the release run rebuilt byte for byte, and CI passed on a6d8457 in 16 minutes. This run is also the whole `make signoff` of release 2.1's configurations that release 2.1 lacked. Commits after a6d8457 change only documents. The figures below come from these runs (run record Release 3.0).

Closed: the compact derivative with every limit of its configuration at SS, TT and FF in both modes (die 28,345 um2 within 29,000; drop 1.98% and 2.21% within the 2.5% aimed at; M7 29.5% of its tracks; SLVT 0.8%), its floorplan study of three outlines, the router's check over the whole die of every shipped layout (the 143 to 183 markers that OpenROAD's check gives are artefacts of its windows, run record Router's design rule check over the whole die), one whole `make signoff` of release 2.1's configurations from a clean checkout (the release run above), and everything closed in release 2.1: its spare groups and metal-only change, the CMD_BUSY tail at the grade's rates in the change's configuration, the cause of the grade's longer clock tree, the grade's Liberty models against release 1.1's, release 1.1 with the release bars, the probe latency of 10 cycles for every probe whose first match lies among the first 24 entries of its block, the hand-off views of every release, and the integration notes.

Open: the CMD_BUSY tail in the 1.2 GHz grade's base configuration, which runs release 1.1's locked testbench (measured in the change's), and two limits of the specification that eight single-port bank macros cannot reach, in every release, listed below with their figures and in the pending list under the project's own keys, which the verdict does not judge. Every other target in the table below is met in every release.

## The compact derivative (release 3.0)

- The derivative is built by the released flow scripts with `make GRADE=compact`, into build/hj_slice_compact/, from a copy of the sources with both changes that `make compact-source` writes there. Its settings are in `flow/grade_compact.mk`: release 1.1's period and budgets, a core of 3,609 sites by 511 rows, its own starting utilization for the floorplan check (63%), the pin order of release 1.1's final layout with the APB and scan pins anywhere west of `clk` and `rst_n`, a 34.02 um feed pitch with two band straps a side, the clock trunks under double spacing, and 30 spare groups fixed at their places before legalization. Every setting's default keeps the earlier levels as they were (their DEFs rebuild byte for byte).
- Three outlines were built to GDS and judged at placement and global route (run record Floorplan study of the compact derivative): the plan's 28,994 um2 closed with +61.6 ps, the floor that the floorplan script allows (27,597 um2, a band of 8.1 um) left one cut spacing violation and spare groups 42.8 um from the cells under the north row, and the outline between them closed with +54.3 ps and is shipped.
- The pins keep release 1.1's layers, shapes, spacing, edges and order; each edge's group moved as one. Sign-off's frozen check of `signoff/hj_slice_compact.toml` holds the ports and pin order against release 1.1's final layout, the floorplan check holds the order and edges (and refuses a pin on the wrong edge or out of order, `make compact-check-fails`), and `make check-lef-compare-order` finds the abstract's pins on the same edges in the same order as release 1.1's.
- At the plan's 36 um feed pitch sign-off read 2.75% and 2.67% on the shipped outline, so the pitch is 34.02 um, just above pdngen's least strap pitch, with 24 VDD and 20 VSS feed points (run record Grid and drop of the compact derivative). The chip's changes are in the integration notes, section Release 3.0: the compact derivative.

## The 1.2 GHz grade and release 2.1

- The grade is built by the released flow scripts with `make GRADE=1200`, into build/hj_slice_1200/, from the patched sources that `make eco-source` writes. Its settings are in `flow/grade_1200.mk`: core period 833 ps, tuple and match budgets of 542 and 373 ps, the crossings bounded by one core period, a 60 ps limit on every clock path, double spacing on the clock trunks, an M5 keepout inside the register files' pin edges, the pins of the released floorplan and, from release 2.1, 30 spare groups as the count to reach after the cover. Each script takes the setting from a variable whose default keeps releases 1.0 and 1.1 as they were (their DEFs rebuild byte for byte).
- The spare groups (14 LVT cells and a tie each) are placed after the chains are stitched and before the last legalization and the trees (`flow/spares.tcl`), so that every cell outside the macro channels has a group within 20 um and two within 35 um; on the base the worst cells read 18.25 and 32.97 um (run record Spare groups in the 1.2 GHz grade's base).
- `make GRADE=1200 eco-drop-count` makes the change on the base's final DEF: it connects ten spare gates, holds every drawn wire as special wiring in a scratch session, routes only the new nets and branches on M2 to M4, splices them into the base's DEF, and checks the change's region for design rule violations that the base lacks (run record Metal-only change of release 2.1). Sign-off's frozen check of `signoff/hj_slice_1200_eco.toml` holds M5 to M7 and V4 to V6, the base layers and the clock tree, with no cell added, removed, moved or resized and 30 nets routed again.
- Sign-off reads the grade's layouts through the seven-metal technology LEF, since the clock rule has widths for M1 to M7 only. The base's [frozen] table keeps ports, pins, pin order and outline against release 1.1's final layout, and `make check-lef-compare` finds the abstracts of the base and the change equal to release 1.1's in outline and every pin.
- The chip's requirements for the grade are those of release 2.0 (integration notes, section The 1.2 GHz grade (release 2.0)); release 2.1 changes DROP_COUNT, the masks of M1 to M4 and V1 to V3 and the views (section Release 2.1).

## Targets and results

Figures are those of the release run of commit a6d8457 by `make signoff` (run record Release 3.0): release 1.1's layout in `signoff/hj_slice_eco.toml`, the grade's shipped layout, release 2.1's change, in `signoff/hj_slice_1200_eco.toml`, and the derivative's in `signoff/hj_slice_compact.toml`, with the own checks on each, unless another run is named. Release 1.1's and the grade's layouts are byte for byte those of release 2.1's runs, whose figures they repeat, and the grade's base gives the same figures within 0.5 ps and 0.01 mW where they are not named (run record Release 2.1). Where one limit is given it holds for every release.

| Target | Limit | Release 1.1 (0.938 ns) | 1.2 GHz grade, release 2.1 (0.833 ns) | Compact derivative, release 3.0 (0.938 ns) | Run |
|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV (10% on the macros) | 0 ps | +48.4 ps | +25.7 ps (base +25.2 ps) | +41.1 ps | sign-off |
| Setup at TT and FF, func | 0 ps | +122.4, +160.3 ps | +97.8, +134.8 ps | +120.9, +161.6 ps | sign-off |
| Hold at SS and FF, both modes | 0 ps | +33.4, +12.5 ps | +31.5, +11.6 ps | +32.0, +13.1 ps | sign-off |
| Setup in shift | 0 ps | +7.21 ns | +7.22 ns | +7.18 ns | sign-off |
| Tuple and match port budgets, in and out | 610, 420 ps; grade 542, 373 ps | met at every corner | met at every corner; closes up to 564.8 ps (tuple in), 661.8 (tuple out), 487.3 (match in), 561.1 (match out) at SS | met at every corner; closes up to 647.7 ps (tuple in), 730.3 (tuple out), 620.1 (match in), 717.2 (match out) at SS, release 1.1 662.4, 757.9, 590.3, 643.7 | sign-off; port margin reports of the base, the derivative and release 1.1 |
| APB port budget | 2,000 ps | met | met | met (closes up to 4,164.6 ps in, 4,648.2 out at SS) | sign-off |
| Crossings' bound, one core period | 938 ps; grade 833 ps | 938 ps | 833 ps | 938 ps | sign-off's SDC |
| Clock uncertainty, setup and hold | 30 ps core, 150 ps APB, 8 ps | as specified | as specified | as specified | sdc check |
| Build throughput | 1,000 tuples per kcycle | 1,000 | 1,000 | 1,000 | bench workload |
| Probe throughput | 1,000 tuples per kcycle | 1,000 | 1,000 | 1,000 | bench workload |
| Probe latency, workload | 10 cycles | 8 | 8 | 8 | bench workload |
| Probe latency, first match among the first 24 entries of any block | 10 cycles | 10 | 10 | 10 | bench test=chains |
| Probe latency, first match beyond entry 24 | 10 cycles | 7 + k, up to 45 (**missed**) | the same (**missed**) | the same (**missed**) | bench test=chains |
| One cycle for a probe with at most two matches | 1 cycle | 1 up to 8 entries, ceil(n/8) beyond (**missed**) | the same (**missed**) | the same (**missed**) | bench test=chains |
| CMD_BUSY after a command's end | 12 `pclk` edges | 12 | 12 at 0.833 ns (base's configuration: not measured, pending) | 12 at 0.938 ns | FIGURE cmd_busy_tail_pclk |
| DROP_COUNT past 65,535 drops | holds 0xFFFF (release 2.1) | wraps, as specified for 1.1 | holds 0xFFFF until `rst_n` or CLEAR | holds 0xFFFF until `rst_n` or CLEAR | bench test=capacity,seed=3,saturate,copies; `make change-mutants` (5 of 5 caught) |
| Metal-only change: cells added, removed, moved, resized; nets routed again | 0; at most the 30 it touches | not applicable | 0, 0, 0, 0; 30 | not applicable | sign-off's frozen check |
| Masks that the change re-makes | M1 to M4, V1 to V3 at most | not applicable | M1 to M4, V1 to V3; base layers and M5 to M7, V4 to V6 unchanged | not applicable | mask table |
| Spare groups: reach of the nearest and second group | 20, 35 um | not applicable | 31 groups, 18.25 and 32.97 um | 30 groups, 18.20 and 30.64 um | floorplan check |
| Match queue depth | 8 to 14 records | 14 | 14 | 14 | RTL, CONFIG register |
| Starting utilization | 52%; derivative its own, about 62% by the plan | 52.5% | 52.5% | 63.5%, the derivative's own (63% within 2 points) | floorplan check |
| Aspect ratio, long edges north and south | 1.4 | 1.400 (213.57 x 152.55 um core) | the same | 1.400 die, 1.413 core (194.886 x 137.97 um core) | floorplan check |
| Die (frozen outline) | 35,000 um2; grade 217.89 x 156.87 um; derivative 29,000 um2 | 34,180 um2 | 217.89 x 156.87 um, pins, pin order and outline of release 1.1 | 28,345 um2 within 29,000 (199.206 x 142.29 um), ports and pin order of release 1.1 | sign-off's goals and frozen check |
| Pin-compatible abstract | release 1.1's; derivative its edges and order | release 1.0's, equal | release 1.1's, equal (base and change) | release 1.1's pins on the same edges in the same order | abstract comparison |
| SLVT share | 32% of instances | 1.3% | 1.5% (282 cells) | 0.8% (150 cells) | SLVT check and report |
| Power grid on M7 | 30% of tracks | 24.9% (M5 16.5%, M6 34.5%) | the same grid, 24.9% | 29.5% (M5 19.3%, M6 34.2%), 34.02 um feed pitch | grid track check |
| No shape on M8, M9 and their vias | none | none | none | none | GDS layer check |
| Static IR drop per rail | 3% | 2.23% VDD, 2.44% VSS | 2.51% VDD, 2.67% VSS (SRAM power scaled by 1.2/1.066) | 1.98% VDD, 2.21% VSS (44 feed points) | sign-off |
| Planned cells (size check at 1.5 times 34,000) | 51,000 synthesized | 13,521 synthesized, 17,487 placed | 13,543 synthesized (base 13,567), 18,202 placed with 465 spares | 13,480 synthesized, 18,220 placed with 450 spares | sign-off |
| Clock slew at registers' clock pins, TT | 60 ps | 33.0 ps | 38.1 ps | 38.5 ps | sign-off's clocks check |
| Clock slew at any pin of the trees, SS, TT, FF | none set; grade 60 ps in the SDC | 59.4, 50.7, 47.5 ps (not judged) | 56.0, 39.8, 33.1 ps | 59.0, 45.0, 41.4 ps (not judged) | own clock tree check |
| Clock insertion and skew of `clk`, SS | none | 231.2 ps, 21.8 ps | 244.9 ps, 32.3 ps (26.9 ps over the flops) | 248.6 ps, 18.6 ps | own clock tree check |
| Power at the workload, TT | none | 139.26 mW (macros 129.23 mW) | 156.49 mW (macros 144.95 mW) | 139.57 mW (macros 129.21 mW) | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |

Area of the compact derivative against release 1.1, from sign-off's figures of each:

| Item | Release 1.1 | Release 3.0 | Change |
|---|---|---|---|
| Die | 217.89 x 156.87 um, 34,180 um2 | 199.206 x 142.29 um, 28,345 um2 | -17.1% |
| Core | 213.57 x 152.55 um, 32,580 um2 | 194.886 x 137.97 um, 26,888 um2 | -17.5% |
| Starting utilization (floorplan check) | 52.5% | 63.5% | +11.0 points |
| Standard cell area, placed | 2,826.7 um2 | 2,901.3 um2 (44 um2 of spares) | +2.6% |
| Wire length | 248,550 um | 254,875 um | +2.5% |
| Power at the workload, TT | 139.26 mW | 139.57 mW | +0.2% |
| Static drop, VDD and VSS | 2.23%, 2.44% (35 feed points) | 1.98%, 2.21% (44 feed points) | -0.25, -0.23 points |

Release 1.0's configuration gives SIGNOFF PASS in the same run with its recorded figures. The requirements estimated about 48,000 placed cells. The complete RTL gives about 17,000 with the clock tree and hold buffers, so the planned size was corrected to about 17,000, and nothing is added to reach a size (plan, section Sizing).

## Known misses and weaknesses

- A probe whose first match lies beyond entry 24 of its block leaves its first record 7 + k cycles after acceptance for row set k, over the 10-cycle limit (11 cycles for entries 25 to 32, 45 for the last entry of a 300-entry block). Eight single-port banks give eight entries a cycle. Three designs were tried (interface document, section Throughput and latency, and the design review rows C2 and L1 to L6).
- A probe of a block of more than eight entries occupies one cycle for each row set, ceil(n/8) cycles for n entries (2 or 3 up to 24 entries), even with at most two matches, for the same reason.
- One mutant survives in release 1.1's configuration, and the same in release 3.0's: the term `~status_request_synced` of the change's `status_release` stuck at 1. The `+copies` sequence and the first-read check of every command were tried on it. It changes no output, because the mirror is loaded only after a status acknowledge has fallen, so waiting for the fall before the load adds nothing; the term is redundant in the change as built. Mutant 19 (the descriptor read enable) is caught in release 1.1 by the idle-read check, and no longer by chance timing.
- `presetn` during a command or the wait after it lets CMD_BUSY fall without a fresh copy, as in release 1.0, and the copies can then show the state from before the command's end for one copy cycle (design review row E1). The interface document gives the case.
- At SS a change of `scan_en` needs 1,089.9 ps to settle before the next `clk` edge in release 1.1, more than the 938 ps period, and 1,076.4 ps in release 2.1's base against 833 ps (1,043.4 ps in release 2.0) and 980.1 ps in release 3.0 against 938 ps, so a function-rate capture cannot follow the fall of `scan_en` in the next cycle (run record Settling time of scan_en; the grade's in `make GRADE=1200 scan-enable-report`).
- In releases 1.0, 1.1 and 3.0 the own clock tree check reads the slew at every pin of the tree but judges no limit, since their SDC sets none (release 3.0's worst pin reads 59.0 ps at SS); the grade's SDC sets 60 ps on every clock path, which the check judges. The worst pin of release 2.1's base is 56.0 ps at SS, 4.0 ps under it.
- The base's configuration runs release 1.1's locked testbench, which measures how many `pclk` edges CMD_BUSY stays 1 after a command's end only at release 1.1's rates (`clk` 0.928 to 0.948 ns), so at 0.833 ns it neither prints nor bounds that tail (pending `cmd_busy_tail_1200`). Release 2.1's configuration runs the change's testbench, which bounds it at 0.833 ns and prints 12, exactly the limit, at both rates; the count can be one edge pessimistic, so a pass is sound but leaves no margin.
- Sign-off reads the clock trunks of the grade and of the derivative, routed under a rule of double spacing, against the LEF's default spacing only ("nets with a non-default rule were held to the LEF's spacing, not to that rule's"); the double spacing is the router's and no check confirms it (run record Clock rule of the 1.2 GHz grade).
- The grade's drop of 2.67% on VSS leaves the chip 0.33% of the supply where release 1.1 leaves 0.5%. M5 straps over the register files, where the drop peaks, moved it by under 0.1 point and were taken out (run record Static drop of the 1.2 GHz grade).
- The grade's port margins come from the flow's extraction, about 7% more capacitance than sign-off's, so they err low.
- The idle-read rule of the testbench judges a cycle idle only 16 cycles after the last activity, so short gaps between tuples are counted only inside its exact-count spans; back-to-back traffic under back-pressure and passes started by probes are not counted exactly.
- Sign-off's mutant draws (the default and seeds 1 to 12) never put a mutant on the saturation term of DROP_COUNT. Five hand-made mutants of it, the unpatched RTL among them, are each caught by the saturation run (`make change-mutants`, in CI). The saturation run reads DROP_COUNT only while the slice is idle, not in the cycle in which it reaches 0xFFFF.
- The change's gate set differs from the plan's first sketch: the base's counter computes each bit from an AND-OR gate with a hold term, so the change widens the hold term from ten gates instead of gating the increment from nine (plan, section The change of release 2.1). The flow's cover of the rows took 31 spare groups where the plan asks for about 30.
- OpenROAD's design rule check (`drt::check_drc`) reports false markers along its windows, every 3.99 um with the DEF's routing cells: 143 on release 1.1's die, 162 on the base's and the change's (the 18 in the change's region among them) and 183 on the derivative's, none of which the shapes break (run record Router's design rule check over the whole die). The router's own session reports none on any of the four. The three-size rule that stands in for OpenROAD's count cannot show that a real fault under a window line, where that checker misses metal, is absent; the router's single-window check covers that case. The scratch routing session of the change reports about 250 markers between held wires and the pins that the session lets go, which the spliced layout does not have.
- The derivative's grid takes 29.5% of the M7 tracks, 0.5 point under the limit, and its feed rows carry two band straps on each side where release 1.1's carry three, since at a 4.86 um strap pitch the third would overlap a core strap of the other net; at the plan's 36 um pdngen had left the third out without a warning as well. Its drop needs the chip to feed 44 points where release 1.1 needs 35.
- The floor of the floorplan script's outlines (27,597 um2) was not closed: its spare groups stood 42.8 um from the cells under the north row beside the descriptor pairs, and one V5 cut spacing violation stayed after both rounds of the last stage. No repair of either was tried, and no outline between it and the shipped one.
- The flow starts detailed routing from a global route whose gcells stay over the adjusted capacity but under the raw one (GRT-9010), which the floorplan trials B and C had; the shipped derivative's route has none. The congestion picture counts blocked tracks with used ones, so over the macros it reads 85 to 100%.
- The grid's drop on a placed layout (`make GRADE=compact report-grid-drop`) reads 1.13 to 1.21 times sign-off's routed figure on release 1.1, and 1.65 times in one corner, so it ranks layouts but does not stand in for sign-off's figure.
- The macros have typical timing views only, so paths through them carry a 10% derate and are estimates, and their power is the figure of the specification on top of Liberty's.
- The kit has no LVS deck and no antenna rules: LVS traced the GDS's metal and vias to the cells' pins, and antennas are not checked. Sign-off's DRC runs the deck on a draw of 71 of the die's 352 windows.

The misses and the grade's unmeasured tail stand in signoff/pending under keys of the project's own.

## Releases

Release 3.0 is commit a6d8457. `make signoff` on a clean checkout checks the free disk first, then rebuilds release 1.0's routed database and runs its configuration, applies release 1.1's change and runs its configuration, builds the grade's base with its spares from synthesis to GDS and runs its configuration, makes the metal-only change on the base's final DEF and runs the change's configuration once the base's run has ended, builds the compact derivative from synthesis to GDS once release 1.1's layout exists and runs its configuration once the change's run has ended (each must give SIGNOFF PASS, and no more than three runs overlap). It then runs the project's own checks on the layouts of release 1.1, the base, the change and the derivative, sees the floorplan check refuse the derivative's layout at 52%, counts the masks that the change re-makes, builds the views of all four (GDS, LEF, Liberty at SS, TT and FF in both modes, netlists for timing and LVS, SPEF, SDC by mode, the database and a manifest) into build/hj_slice_eco/views/, build/hj_slice_1200/views/, build/hj_slice_1200_eco/views/ and build/hj_slice_compact/views/, reads them back, compares the abstracts of the base and the change with release 1.1's in every pin and the derivative's by pin edge and order, writes the port margins, SLVT list and `scan_en` settling of the base and the derivative, the derivative's placed-layout drop and release 1.1's port margins, and runs the router's check over the whole die of the four shipped layouts. Nothing built is committed. The layouts for the chip are release 1.1's (build/hj_slice_eco/layout/), the 1.2 GHz grade's change (build/hj_slice_1200_eco/layout/) and the compact derivative (build/hj_slice_compact/final/); release 2.1 is commit 6d110b3, release 2.0 (commit 60397e0) rebuilds the grade without spares, release 1.1 is commit 92bd252 and release 1.0 is commit adc0ff8.

## Documents

- [Plan of hj_slice](doc/plan.rst): the specification of the internals, with the floorplan, clocking, budgets, sizing and RTL freeze.
- [Interface of hj_slice](doc/interface.rst): ports, registers, resets, beats and the outcome of every case where requests meet.
- [Design review](doc/design_review.rst): the review findings and the runs that cover them.
- [Integration notes](doc/integration.rst): outline, pins, budgets, clocks, resets, scan, power and views for chip integration.
- [Open items](signoff/pending): sign-off's pending list, with the project's own misses.
- [Runs](runs/): the table of layout runs (runs.csv), sign-off's record (signoff.csv) and a record of each run that decided something, the grade's in runs/grade_1200_*.rst and runs/release_2_0.rst, release 2.1's in runs/spares_1200.rst, runs/drop_count_change.rst and runs/release_2_1.rst, and release 3.0's in runs/compact_floorplan.rst, runs/compact_grid.rst, runs/router_drc_whole_die.rst and runs/release_3_0.rst.
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions, and which one runs each step.

## Building and checking

The project needs the machine's sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (see tools/README.rst), OpenROAD, Yosys, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` is signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: it runs `make ci` |
| `make ci` | Sign-off's lock, design, bench, coverage and mutant checks on all five configurations, the hand-made mutants of the change, the flow through placement of release 1.0 and of the grade with its spares, the floorplan, spare and scan check, the macro and supply check, equivalence of each placed netlist with its RTL, the early sign-off of both placed layouts and the failing cases of the own checks, the derivative's floorplan rules, the router's check and the grid's drop report; it ends by naming the steps that ran. The derivative's layout is not built in CI, since its floorplan needs release 1.1's routed layout |
| `make place` | Stack, synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | Clock trees, routing, the ECO stage, fill, the final database and the GDS |
| `make views` | The hand-off views from the final database: GDS, LEF, Liberty by corner and mode, netlists, SPEF, SDC by mode, the database and a manifest |
| `make views-readback` | Each view read back by the tool that takes it, and the Liberty models' port arcs compared with the block's own timing |
| `make signoff` | Release 3.0: releases 1.0 and 1.1, the grade's base, the metal-only change and the compact derivative from a clean build to GDS, the whole `signoff run` of the five configurations, the own checks, masks, views and read-back of release 1.1, the base, the change and the derivative, the abstracts' comparisons, the router's whole-die check and the reports of the base and the derivative. On this machine (15 cores, 47 GB) a whole run from a clean checkout takes about 106 minutes and leaves 12 GB in build/; it does not start with less than 60 GB free, and nothing heavy should run beside it, since its three overlapping sign-off runs leave about 9 GB of memory free |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-gds` | The patched copy, its synthesis, the ECO script on release 1.0's final database, and its GDS |
| `make eco-checks`, `eco-views`, `eco-views-readback` | The own checks, the hand-off views and their read-back on release 1.1's layout |
| `make GRADE=1200 final`, `checks`, `views`, `views-readback` | Any stage or check of the 1.2 GHz grade, in build/hj_slice_1200/, with the settings of `flow/grade_1200.mk` (its floorplan needs the released floorplan, `make floorplan`) |
| `make GRADE=1200 report-port-margins`, `report-slvt` | The largest port delays at which the grade still closes, at SS, TT and FF, and where its SLVT cells went |
| `make GRADE=1200 eco-drop-count`, `change-gds`, `change-checks`, `change-masks`, `change-views`, `change-views-readback`, `change-image` | Release 2.1: the metal-only change on the base's final DEF, its GDS, the own checks on it, the masks it re-makes, its views and their read-back with the abstract compared to release 1.1's, and a picture of its region |
| `make change-source`, `make GRADE=1200 change-synth`, `make change-mutants` | The change's patched copy, its synthesis at the grade's settings, and the hand-made mutants of its saturation term run against the saturation run |
| `make compact-source`, `make GRADE=compact final`, `checks`, `views`, `views-readback` | The derivative's patched copy, and any stage, check or view of it, in build/hj_slice_compact/, with the settings of `flow/grade_compact.mk` (its floorplan needs release 1.1's final layout, `make eco-layout`) |
| `make GRADE=compact report-port-margins`, `report-slvt`, `scan-enable-report`, `report-grid-drop`, `compact-util-fails` | The derivative's port margins, SLVT cells, `scan_en` settling, the grid's drop on its placed layout, and the floorplan check's refusal of its layout at 52% |
| `make compact-checks-fails`, `make check-lef-compare-order` | The floorplan check's cases for the derivative (a pin on the wrong edge, out of order, an APB pin east of `clk`, unreadable settings), and two abstracts compared by pin edge and order |
| `make router-drc`, `router-drc-windows`, `router-drc-shipped`, `router-drc-fails` | The router's check over the whole die of a DEF, counted by rule and layer; at three routing cell sizes; on the four shipped layouts; and its failing cases |
| `make congestion-image CONGESTION_DEF=... CONGESTION_OUT=...` | A picture of the global route's congestion over a layout |
| `make spares-checks-fails`, `make report-mask-changes-fails` | The bad layouts that the spare rules and scan exclusions must refuse, and the mask table's failing case |
| `make report-clock-compare`, `make compare-liberty` | The clock trees of two layouts, and the Liberty models of two sets of views, compared |
| `make check-lef-compare LEF_REFERENCE=... LEF_CANDIDATE=...` | Outline and every pin of two abstracts compared |
| `make scan-enable-report` | The settling time of `scan_en` at every scan and test enable, at SS and FF |
| `make checks` | The project's own checks on the final layout: floorplan and scan targets, equivalence, scan shift through every chain, four-state reset check, SLVT share, GDS layers and grid track use, clock tree |

`build/` holds every generated file and is not committed.
