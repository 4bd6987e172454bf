Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and were given only the requirements and the plan. Each finding below was worked through on a concrete case, and the plan was fixed. A second reading of the plan raised the cases C1 to C4, and a reading of the first fix of C2 raised L1 to L6. The last column names the testbench run, assertion or flow run that covers the case; runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under a hold, the banks latch the next probe's rows because a macro captures its address at the end of the stage that presents it; a probe then compares against another bucket's block, and a held late insert links into another bucket's chain.
     - serious
     - Every macro's address and enable come from an ungated register of the last address presented, and the macro reads it again under a hold. Writes, allocations and counters are qualified by the hold.
     - Runs ``test=stall`` and ``test=overflow`` (stalled output, multi-beat probes and late inserts back to back); RTL assertions that no store write or allocation happens in a held cycle.
   * - R2
     - A pass started by a probe misses a build still in flight: a build at t and a probe of its key at t+1 read and write the descriptor in the wrong order, and a spill seen only at the fetch stage starts no pass.
     - serious
     - Allocation, spill and drop are decided at the hash stage in order. The pass holds stages 0 and 1, drains the rest, and the held probe reads its descriptor one cycle after the relinker's last write.
     - Runs ``test=overflow`` (a build then a probe of the same key at once) and ``test=capacity`` (spills, then probes of the spilled keys).
   * - R3
     - A hold registered at its source acts one cycle late, so a third record overwrites the compare register and the queue overfills.
     - serious
     - Every hold is decided one cycle ahead: the compare stage counts records, and the queue test uses the occupancy after the write in flight.
     - Runs ``test=stall`` and ``test=random``; RTL assertion that the queue never exceeds ``MATCH_QUEUE_DEPTH``; the bench's check that no record is lost or duplicated.
   * - R4
     - An overflow walk learns whether to go on only from the pointer word at stage 5, after the next tuple has used the single-port overflow macros.
     - serious
     - The descriptor holds the overflow count, so the walk length is known at stage 3, the hold is raised in time and the walk owns the overflow port.
     - Run ``test=overflow`` (chains of one, two and three or more entries, followed back to back by probes and late inserts).
   * - R5
     - Overflow entries were never freed before CLEAR, so after 256 late inserts every insert spills and each probe starts a full pass.
     - serious
     - Each pass copies the overflow entries into the chain store, links them into the main chain, clears the overflow heads and counts and returns the overflow free pointer to zero.
     - Run ``test=overflow`` (more than 256 late inserts over several passes, matches checked after each pass).
   * - R6
     - The kit's 256-word models OR each write into the old word, so a second pass leaves stale key bits.
     - serious
     - The project's own models of all three macros, given to sign-off.
     - Every run that rebuilds after a pass or a CLEAR, on RTL and on netlists (gate simulation).
   * - R7
     - A pass started by the first probe of the workload makes its latency about 2,056 cycles and its throughput about 666 tuples per kcycle.
     - serious
     - RELINK is the normal start of a pass; a pass started by a probe counts as contention.
     - Run ``test=workload`` and its three figures.
   * - R8
     - After both resets, the core sampled the hash masks while software was still writing them.
     - serious
     - The masks reach the core only through the CLEAR handshake and are frozen from request to acknowledge; the input is not ready until the first CLEAR completes; a mask write while a command is in flight completes with ``apb_pslverr``.
     - Run ``test=core_reset`` (both resets together, masks written, CLEAR); the crossing check with the masks as a qualified crossing.
   * - R9
     - A write in the last ``pclk`` cycle of reset completes with OKAY and is lost.
     - serious
     - ``apb_pready`` comes from a flop that is low while the synchronized ``presetn`` is asserted; commands written while the core is in reset or with another command in flight complete with ``apb_pslverr``.
     - Runs ``test=apb_reset`` and ``test=core_reset`` (accesses in the first cycles after ``presetn`` rises; commands during ``rst_n``).
   * - R10
     - A probe of a 12-entry block with matches only in its first row set forms its only beat before the second row set is compared, so ``m_match_tlast`` cannot be decided.
     - minor
     - First fixed by keeping a record pending until the last result, which case C2 showed to break the latency limit. Now the records leave at once and a probe whose last result adds no record is closed by a null beat (``m_match_tkeep`` zero, ``m_match_tlast`` set).
     - Run ``test=chains`` (blocks of 9 to 300 entries with the probed key first, in the middle, last and absent, and duplicates over many row sets).
   * - R11
     - With 1,537 builds the last pointer row holds one slot; clearing the staging register at the flush would cut entry 1536's chain after later spills complete the row.
     - minor
     - The staging register keeps its contents when flushed, until CLEAR.
     - Run ``test=capacity`` (the overflow store filled, then spills into the rest of the last pointer row, a second pass, probes).
   * - R12
     - Miscounts in the plan: the queue range, the walk loop's ten macros, two-deep forwarding.
     - minor
     - Corrected in the plan.
     - None needed.
   * - C1
     - CLEAR overtakes tuples already accepted: with the output stalled, probes in stages 0 and 1 and in the skid would run after the sweep and silently find nothing.
     - serious
     - A command lowers ``s_tuple_tready`` first and lets every accepted tuple complete, and for CLEAR every record leave, before it acts.
     - Run ``test=commands`` (CLEAR and RELINK in mid-traffic and waiting for the output).
   * - C2
     - A probe of a block of more than 24 entries whose only match is in the first row set left its record 7 + ceil(n/8) cycles after acceptance, over the limit of 10, because the packer kept the record back for ``m_match_tlast``.
     - serious
     - Records leave as soon as they are compared, and a null beat closes a probe whose last result adds no record (rows L1 to L6 record the alternative that was rejected). A first match beyond entry 24 still leaves at 7 + k cycles for row set k, a listed miss.
     - Run ``test=chains``, which asserts 7 + k for every isolated probe and at most 10 cycles for a first match among the first 24 entries.
   * - C3
     - A reset of the APB side alone while the core drains a CLEAR resets the masks and lets software start a new CLEAR, so the core captures changing masks and the new CLEAR is lost.
     - serious
     - The masks have no reset. After ``presetn`` the APB side counts the core as busy until its synchronized busy and acknowledge levels are known, and rejects commands and mask writes until then.
     - Run ``test=apb_reset`` (``presetn`` during a command handshake).
   * - C4
     - The plan gave two rules for a spill: start a pass at once, or wait for the next probe; they give different orders, flags and throughput.
     - minor
     - A spill starts no pass. Only the next probe or a RELINK command does, so builds keep one tuple a cycle.
     - Run ``test=overflow`` (builds after a spill go to the main chain at one a cycle and start no pass).
   * - L1
     - Bounding the block at 24 entries and walking the rest of the chain: a probe of the 32nd entry of a bucket gives its record in cycle 17, against 11 for the whole block, and the remainder is not an overflow chain, so the limit applies.
     - serious
     - The bound was dropped. The cause was the record kept back for ``m_match_tlast``, which the null beat removes.
     - Run ``test=chains`` (a 30-entry block with the key last).
   * - L2
     - With the bound, 48 duplicates of one key take about 35 cycles, because the remainder walk gives one record a cycle, against 24 for two records a cycle.
     - serious
     - Whole blocks stay in the bucket store. A block of more than eight entries still occupies one cycle per row set, a listed miss.
     - Run ``test=chains`` (duplicates over many row sets, cycles per probe checked).
   * - L3
     - With the bound, a remainder of a 25-entry bucket plus one late insert is not one linked run after a second pass, so the insert is missed and an entry matched twice.
     - serious
     - Dropped with the bound.
     - None needed.
   * - L4
     - With the bound, a remainder walk reads a pointer row that the staging register has not yet written.
     - serious
     - Dropped with the bound. The staging row across passes stays covered by R11.
     - Run ``test=capacity``.
   * - L5
     - With the bound, the descriptor word needs 11 more bits for the remainder start.
     - moderate
     - Dropped with the bound. The descriptor word is unchanged.
     - None needed.
   * - L6
     - Minor points: a transport register in the probe path would move the 24-entry point down by eight; remainder records would have been flagged as overflow; the north row did not fit the core with the pointer pair in it.
     - minor
     - The latency rule is stated against the final pipeline in the interface document; the overflow flag is unchanged; the plan's regions match the built floorplan, with the pointer pair in the band.
     - The layout runs (pointer pair in the band).

Release 1.1: the status copy change
-----------------------------------

The change of the register file for release 1.1 was reviewed before its layout by a reviewer who was given only the requirements, the plan and the change (the patch of the register file and the new rule in the interface document). The reviewer worked the crossing, each reset alone during the wait, a command abandoned by ``rst_n`` and a second command right after CMD_BUSY falls through the RTL cycle by cycle, and ran a scratch simulation of the patched register file at several clock ratios with random phases. E0 is the failing case that the change fixes. The runs named below are those of the patched testbench, whose ``+copies`` sequence and first-read check are described in the plan, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E0
     - Software writes RELINK, polls STATUS until CMD_BUSY reads 0 and reads STATUS again: release 1.0 can still show STATE 2 and the old PASS_COUNT for up to 24 ``pclk`` cycles, because CMD_BUSY falls with the command's acknowledge.
     - serious
     - CMD_BUSY stays high until the mirror has loaded a snapshot taken after the acknowledge (two flops of state, plan section Commands).
     - Every command of every run checks its first reads after CMD_BUSY falls against the reference model. The patched testbench fails each of its twelve runs on release 1.0's RTL.
   * - E1
     - ``presetn`` near the end of a RELINK: a snapshot taken during the APB reset still shows STATE 2, CMD_BUSY falls once the APB side knows the core is idle, and STATUS reads 0 and then, for one copy cycle, STATE 2 with the old PASS_COUNT.
     - minor
     - None in the design: ``presetn`` must behave as in release 1.0. The interface document now gives the case and tells software to read STATUS again 24 ``pclk`` cycles after such a reset.
     - ``+copies`` rounds with ``presetn`` alone 2 to 7 ``pclk`` cycles after the command ends, in the runs ``test=commands,seed=5,copies``, ``test=random,seed=12,pclk_ns=25,copies`` and ``test=random,seed=13,clk_ns=4.73,copies``.
   * - E2
     - ``rst_n`` after the command has completed, while CMD_BUSY waits for the copies: CMD_BUSY falls without a fresh copy and CMD_ABORTED stays 0, which the first wording of the rule ("only when ``rst_n`` abandons the command") did not allow.
     - minor
     - The rule now says "when ``rst_n`` resets the core", and the table of cases in the interface document has a row for it. No change of the RTL.
     - ``+copies`` rounds with ``rst_n`` alone in the wait, in the same three runs (STATUS[10:8] checked during and after the reset).
   * - E3
     - The rule holds only if the core's status shows the command's outcome from the edge at which it ends the command, which no document stated.
     - minor
     - The plan states it (section Commands); the table state, PASS_COUNT, the counters and INITIALIZED change on the same edge as the command's end.
     - The first-read check of every command in every run.
   * - E4
     - The bound of 12 ``pclk`` cycles needs each half of the status handshake to cross within one ``pclk`` cycle, which holds only if the wires of the crossing are short.
     - minor
     - None needed: the constraints bound every wire between the clocks to one core period (0.938 ns), and sign-off times that bound.
     - ``FIGURE cmd_busy_tail_pclk`` (12) and its assertion in ``test=commands,seed=5,copies``; sign-off's constrained check.

The reviewer found the crossing sound (the change reads only signals already synchronized in the APB domain and adds no crossing, and its one-cycle edge detects neither miss nor double-count an event), the snapshot always taken at least three ``clk`` cycles after the acknowledge, a second command in the first transfer after CMD_BUSY falls accepted and run, ``rst_n`` before and after the core took a command handled as in release 1.0, and the copies no more than about ten ``pclk`` cycles old while no command is in flight. An APB transfer takes two ``pclk`` cycles, so no master can see CMD_BUSY high on one edge and write on the next: the testbench checks the second command to within one cycle.

Release 2.0: the 1.2 GHz grade
------------------------------

The grade implements release 1.1's RTL again at 0.833 ns (plan, section Speed grade of 1.2 GHz) and changes no RTL. The findings of the review of the grade's plan therefore concern its budgets, constraints and outline. G1 to G4 below are those findings, with how each is covered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The tuple port's path inside the slice, ``s_tuple_tvalid`` into the enable of the ingress skid's clock gate (``u_ingress.u_skid_gate``), took 249.6 ps on the released layout. With the partitioner's 610 ps unchanged, the boundary path would need 610 + 249.6 + 30 = 889.6 ps, 56.6 ps over the period of 833 ps.
     - serious
     - The tuple budget is 542 ps in and out, because the requirements state it as 65% of the period and the whole chip closes by the same split at 1.2 GHz. The partitioner must close its side 68 ps faster than for release 1.1. The match budget keeps its share of the period, 373 ps.
     - The integration notes state 542 ps and 373 ps as the chip's requirements on the partitioner and the match consumer (section The 1.2 GHz grade (release 2.0)). The run record Release 2.0: the 1.2 GHz grade gives the slice's margin at SS on both ports, the largest input and output delay at which each still closes, 560.8 ps and 650.0 ps on the tuple port and 489.8 ps and 549.4 ps on the match port.
   * - G2
     - The crossings' bound of one core period (0.833 ns) is not among the locked limits, so constraints that kept 0.938 ns would still pass sign-off. The finding also took ``scan_en`` to be under such a maximum delay.
     - minor
     - The bound is set per grade in the constraints. The grade's function mode gives ``CROSSING_BOUND_PS = 833``, and the bound on ``rst_n`` follows the period. No locked limit is added, because a limit on maximum delays would also cap the 5 ns bound on ``presetn``. The premise on ``scan_en`` does not hold, since case analysis holds it at 0 in function mode and at 1 in shift mode.
     - The vars of the function mode in the configuration of the grade. The run record Release 2.0: the 1.2 GHz grade quotes the bound as sign-off read it, 0.833 ns (``set_max_delay -ignore_clock_latency -from [get_clocks {clk}] -to [get_clocks {pclk}] 0.833000`` and the reverse, in sign-off's effective SDC).
   * - G3
     - A die of 222.0 x 156.87 um (34,825 um2) would pass the area limit of 35,000 um2 and move every east pin by 4.1 um.
     - minor
     - The locked limits of the grade hold the outline of release 1.1 as goals, ``die_width_um`` = 217.89 and ``die_height_um`` = 156.87.
     - Those goals, which the grade's configuration must pass, beside its [frozen] table, which keeps the ports, pins, pin order and outline of release 1.1's final layout.
   * - G4
     - The minimum length of ``rst_n`` at the grade's ratio of the clocks, where 32 ``clk`` cycles take less time than in release 1.1.
     - checked, no fault
     - None needed. The minimum is 32 ``clk`` cycles and 4 ``pclk`` cycles together, which holds at any ratio.
     - The reset runs of the locked bench at the grade's rate (``clk`` 0.834 ns in the bench), ``test=core_reset`` and the ``rst_n`` rounds of ``test=commands,seed=5,copies``.

Release 2.1: spare cells and the metal-only change
--------------------------------------------------

The plan's section Spare cells and a metal-only change (release 2.1) was reviewed against the requirements, the flow, the project's checks and build rules and the sign-off command's notes on [frozen] tables and spares, and the reviewer worked the change through the counter's gates. S1 to S6 below are the findings, with how each is covered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A saturation patch directly in ``eco/`` would be applied to release 1.1's patched copy, which is also the base's source. Release 1.1's netlist would then saturate while its layout, made by release 1.1's ECO script, still wraps, and the base would be synthesized already saturating, leaving the metal-only change nothing to do.
     - serious
     - The change's patches stand in ``eco/drop_count/`` and are applied to a copy of release 1.1's patched sources in ``build/hj_slice_1200_eco/src``, which only ``designs/hj_slice_1200_eco.json`` names.
     - The equivalence and RTL checks of release 1.1's and the base's configurations, which read ``build/hj_slice_eco/src``, and of the change's, which reads the change's copy; release 1.1's final DEF rebuilds byte for byte (run record Release 2.1).
   * - S2
     - Routing the change as release 1.1's ECO was routed (wires destroyed, incremental global route, detailed route over M2 to M7) redraws neighbours too, and the counter bits run to the status snapshot in the register file, so M5 or M6 shapes would be redrawn and the held layers would fail the [frozen] table.
     - serious
     - The change is routed in a scratch session from the base's DEF with every existing wire held as special wiring; only the new nets and branches are routed, on M2 to M4, each branch to an M3 or M4 wire of its net; the one cut lies on M1; the wiring is spliced into the base's DEF. Goals hold the cells added, removed, moved and resized at 0 and the nets routed again at 30.
     - Sign-off's frozen check of the change's configuration (12 items: M5 to M7 and V4 to V6 as layers, base layers, clock tree) and its goals; the mask table of the run record Metal-only change of release 2.1, which reads M5 to M7 and V4 to V6 unchanged from the two GDS files.
   * - S3
     - A spare scan flop clocked from a tie stops the stitching by location, and its scan enable off ``scan_en`` fails the floorplan and scan check and the ``scan_en`` report. Tying spare enables to ``scan_en`` would add about 30 loads to a net that already settles in 1,043 ps at SS.
     - serious
     - Spares are placed after the chains are stitched, with their scan enables tied low; the stitching, the floorplan and scan target check, the scan check and the ``scan_en`` report leave out the pattern ``spare_*``.
     - ``make spares-checks-fails`` in CI: each exclusion still refuses a functional flop whose scan enable is off ``scan_en`` (tests/cases/check_floorplan_spares, check_scan_spares, report_scan_enable); the scan shift check on the base and the changed layout.
   * - S4
     - The counter's flops have only QN, so a detect built on their outputs as if they were Q detects zero and would hold DROP_COUNT at 0. A group is 14 cells and a tie, not about ten.
     - minor
     - The detect is built on QN. The base's netlist turned out to compute each bit from an AND-OR gate of the increment with the sum and of a hold term with the bit, so the hold term is widened instead of the increment gated (plan, section The change of release 2.1), with ten gates from two groups.
     - Sign-off's equivalence of the changed layout with the resynthesized patched RTL and the project's equivalence check; the saturation run on the RTL and, in sign-off's gatesim, on the final netlist; ``make change-mutants``.
   * - S5
     - A configuration copied from release 1.1's has no ``[platform] lef``, and the grade's DEF carries the clock rule that the nine-metal LEF refuses.
     - minor
     - The change's configuration takes the grade's seven-metal ``[platform] lef``.
     - Sign-off's routing, LVS and timing checks of the change's configuration, which read the DEF through it.
   * - S6
     - A fourth sign-off run started as soon as its layout exists would overlap three others, the case that the out-of-memory killer ended once.
     - minor
     - ``make signoff`` starts the change's sign-off after the base's has ended.
     - The release run of ``make signoff`` (run record Release 2.1).

The reviewer's area for the spares, 1.47 um2 a group, holds (45.6 um2 for the 31 groups that the cover took). The counter's timing and the resets and CLEAR on a saturated counter were left to the change's tests and sign-off: the saturation run reads the counter after a CLEAR and after ``rst_n`` from saturation, and the path through the new gates has more than 100 ps of setup at SS in the flow's timing (run record Metal-only change of release 2.1).

Release 3.0: the compact derivative
-----------------------------------

The plan's section Compact derivative (release 3.0) and its draft limits were reviewed against the requirements, the project's flow and records: the outline, the band and column widths, the pin slots per edge, the feed points and the drop, the M7 share, the cell room and the run order. D1 to D5 below are the findings, with how each is covered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The requirements' starting utilization of 52% and a die of 29,000 um2 cannot both hold: the planned core gives 61.5% before taps, and the floorplan check fails any start more than 2 points from 52%.
     - serious
     - The derivative's start is its own figure, which its outline gives; the floorplan check reads the figure for each level from its settings (``START_UTILIZATION``), 52 for every earlier level and 63 for the shipped outline (63.5% with taps).
     - The floorplan check on every layout of ``make signoff``; ``make GRADE=compact compact-util-fails`` sees it refuse the derivative's layout with 52.
   * - D2
     - At a 40 um feed pitch the smaller core holds 27 feed points, and the drop would come to about 3% per rail; sign-off's drop cannot run before routing.
     - serious
     - The drop was read on the placed layouts with OpenROAD's solver and by sign-off on the first routed layouts. The plan's 36 um (35 points) gave 2.75% and 2.67% on the shipped outline, over the 2.5% aim, so the pitch is 34.02 um, 44 points, with M7 at 29.5% of its tracks.
     - Run record Grid and drop of the compact derivative; sign-off's ir check and the grid track check of the release run.
   * - D3
     - The 123 APB, ``pclk``, ``presetn`` and scan pins would need to stand in the 5 um between the core's west end and the bucket store, which the floorplan check holds, and the register corner's rows fall under the tap script's least row piece.
     - serious
     - For this level those pins stand anywhere west of ``clk`` and ``rst_n`` (``APB_PINS_WEST_OF = clock_pins``), in release 1.1's order and at its distances from the west end, with their wires on M5 over the western bucket macros. The register file and its crossings stand in the west column and the band.
     - The floorplan check's pin rules and ``make compact-check-fails`` (a pin on the wrong edge, a pin out of order, an APB pin east of ``clk``); sign-off's frozen pin order; the APB budget in sign-off's slack check.
   * - D4
     - ``make signoff`` gains a flow and a fifth sign-off run; a fourth overlapping run was once ended for memory, and the derivative's pin order needs release 1.1's final DEF.
     - moderate
     - The derivative's flow starts once release 1.1's layout exists and its sign-off once the change's has ended; ``make signoff`` checks free disk first.
     - The release run of ``make signoff`` (run record Release 3.0).
   * - D5
     - The plan's smallest die of about 196 x 140 um gives a core under the 192.2 um that the floorplan script needs beside the north row.
     - minor
     - The floor is a core of 192.24 x 136.08 um (die 196.56 x 140.40 um, 27,597 um2), which was built as outline C.
     - Run record Floorplan study of the compact derivative.

Congestion was estimated by track counts in the review; it was read at global route of each outline instead (run record Floorplan study of the compact derivative). The skew of the clock trees and how sign-off applies ``pin_order`` on a new outline were left open there: the release run's clock tree check gives the first, and sign-off's frozen check passed the pin order on each routed outline.

Release 3.2: survivors of the further mutant draws
--------------------------------------------------

Sign-off's mutant check with seeds 1 to 10 left 17 survivors, the same in releases 1.1, 2.1 and 3.0 (plan, section Further mutant draws). Each was worked through the RTL as built and the interface document, to find an outcome at a port or register that it changes, and then a test that sees that outcome. M1 to M17 below give each survivor with its test or its reason. Seeds and sets are those of sign-off's draw, and the lines are those of release 3.2's sources as built (build/hj_slice_compact/src/rtl then).

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Row
     - Survivor
     - What it changes
     - Test, proof or reason
   * - M1
     - seed 1, all: ``hj_regs.v:143``, ``apb_paddr[9]`` stuck at 0 in the compare of the word with 6
     - A read of 0x218 completes without PSLVERR (and reads 0)
     - Caught by check 1, the address decode (``test=registers,seed=4,checks``)
   * - M2
     - seed 3, all: ``hj_sync.v:13``, ``u_regs.u_busy_sync.stage1`` stuck at 0
     - After ``presetn`` during a command, CMD_BUSY falls while the core still runs it
     - Caught by check 3, ``presetn`` inside a pass (``test=apb_reset,seed=7,checks``)
   * - M3
     - seed 3, control: ``hj_desc.v:99``, bit 7 of the overflow count stuck at 0 in its increment
     - The 129th late insert of a bucket resets its count, and probes lose the chain's older records
     - Caught by check 4, the overflow chain past 128 (``test=overflow,seed=2,checks``)
   * - M4
     - seed 4, all: ``hj_desc.v:102``, ``late_word[30]`` stuck at 1
     - A tuple right behind a late insert of its bucket reads bit 6 of the chain head index as 1, so a spill there links to the wrong entry
     - Caught in ``test=chains,seed=1,checks`` by check 6, whose spill follows late inserts of its bucket, and by check 5, a spill behind a late insert, in the overflow run
   * - M5
     - seed 4, all: ``hj_regs.v:116``, the request, acknowledge and pending terms of CMD_BUSY stuck at 0
     - As M2
     - Caught by check 3
   * - M6
     - seed 4, control: ``hj_probe.v:109``, ``read_probe`` stuck at 1 in ``probe_next``
     - A build into a bucket whose block holds more than eight entries holds the input like a probe's row sets
     - Caught by check 6, builds back to back (``test=chains,seed=1,checks``)
   * - M7
     - seed 4, control: ``hj_regs.v:287``, the status acknowledge inverted in the snapshot enable
     - The snapshot is taken one ``clk`` cycle earlier in the copy cycle, still after a command's end, so a counter read during traffic can be one lower
     - No outcome of the interface document changes: copies stay well within 24 ``pclk`` cycles and first reads still show the command's outcome (check 2 passes on it). The equivalence checker finds ``apb_prdata`` different 670 frames after the reset, so no proof stands. Listed
   * - M8
     - seed 5, all: ``hj_desc.v:188``, ``sweep_row[5]`` inverted at its register's output
     - The sweep writes the descriptor rows in another order, each once, in the same 128 cycles
     - No port outcome changes, since nothing reads the descriptors during a sweep. Only the register files' write addresses differ. The equivalence checker finds them different with the macros as boxes, and gives no answer in 1,153 s with the register files as memories. Listed
   * - M9
     - seed 6, all: ``hj_regs.v:221``, ``status_release`` stuck at 1
     - CMD_BUSY falls at the first copy after the command's acknowledge, which was taken after the command ended
     - No outcome of the interface document changes: CMD_BUSY only falls sooner, and check 2 passes on it. The equivalence checker gave no answer in 1,281 s. Listed
   * - M10
     - seed 6, all: ``hj_ctrl.v:130``, ``mode[0]`` stuck at 1 at the register's output
     - The sweep mode reads as run mode, so a CLEAR written during the sweep after ``rst_n`` starts its own sweep at once
     - Caught by check 8, CLEAR right after ``rst_n`` (chains run)
   * - M11
     - seed 6, control: ``hj_egress.v:90``, ``skid_valid`` stuck at 0 in ``egress_idle``
     - The drain before CLEAR leaves out the output's skid register
     - A beat in the skid register always goes with ``m_match_tvalid`` high, which the drain counts, so no outcome changes. The equivalence checker gave no answer in 1,545 s, nor in 1,103 s with registers that no reset sets chosen after the reset. Listed
   * - M12
     - seed 8, all: ``hj_regs.v:144``, ``apb_paddr[8]`` stuck at 0 in the compare of the word with 7
     - A read of 0x11C completes without PSLVERR (and reads 0)
     - Caught by check 1
   * - M13
     - seed 8, control: ``hj_regs.v:221``, ``~status_request_synced`` stuck at 1
     - The survivor of seed 0
     - Changes no output (plan, section Verification). The equivalence checker gave no answer in 1,272 s, nor in 1,296 s with registers that no reset sets chosen after the reset. Listed as before
   * - M14
     - seed 9, control: ``hj_ctrl.v:131``, the core reset of the mode register lost
     - The mode from before ``rst_n`` (run) stands through the sweep after it, as M10
     - Caught by check 8
   * - M15
     - seed 10, all: ``hj_append.v:122``, ``slot[2]`` stuck at 1 in one slot's compare of the pointer staging row
     - A pointer write also lands in the slot four places on, which its own write overwrites before the row is written whole
     - Only pointer words of slots that hold no entry differ, which no walk reads. The equivalence checker finds the pointer macro's write data different 856 frames after the reset, with the macros as boxes. Listed
   * - M16
     - seed 10, all: ``hj_pack.v:238``, ``empty`` stuck at 1 in ``pack_idle``
     - The drain before CLEAR leaves out the match queue
     - Records in the queue always go with ``m_match_tvalid`` high, so no outcome changes. The equivalence checker gave no answer in 1,552 s, nor in 1,108 s with registers that no reset sets chosen after the reset. Listed
   * - M17
     - seed 10, control: ``hj_ctrl.v:234``, bit 24 of PROBE_COUNT stuck at 0 in its increment
     - PROBE_COUNT goes wrong after 16,777,216 probes
     - No run within the testbench's 40 s reaches it (a long counter). Listed

Check 7 (CLEAR behind held beats) found one outcome that differs from the interface document on the design as it is: PROBE_COUNT read while a probe waits at the input. It is the open item ``probe_count_at_port``, and the interface document now says what the design does there (section Registers).

Release 4.0: the register file across resets
--------------------------------------------

The register file was worked through cycle by cycle around ``presetn`` and ``rst_n``, at the resets' minimum lengths and in each ``pclk`` cycle of a write and of a command's handshake, and the probe pipeline behind an overflow chain. A1 to A6 below are the findings. The change of A1 and A2 stands in ``eco/register_reset/``, and the three layouts of release 4.0 are built from sources that carry it (plan, section Register file across resets (release 4.0)).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - A MASK write whose setup phase is sampled on the ``pclk`` edge where the synchronized ``presetn`` first acts writes its bytes, while its access phase waits for ``apb_pready`` and then completes with ``apb_pslverr``. The busy synchronizers take their reset value only on that edge, so the write is not yet refused there. Software keeps the old mask, and the next CLEAR takes the new one. A COMMAND write on that edge loads its code in the same way.
     - serious
     - A write acts on no edge at which the APB side is in reset.
     - ``test=apb_reset,seed=7,checks,reset_checks``: MASK writes set up on each of the edges 1 to 8 after ``presetn`` falls, at four phases of ``presetn``, and COMMAND writes on edges 1 to 4. It fails on the sources without the change (MASK5 reads the written byte after ``apb_pslverr``, at each phase) and passes with it.
   * - A2
     - ``presetn`` at its minimum length during a RELINK, then ``rst_n`` while the pass still runs: CMD_ABORTED reads 0 once CMD_BUSY and CORE_RESET clear, because it rested only on the request, which ``presetn`` clears.
     - serious
     - The APB side also records the core's busy level once the core is seen up after ``presetn``, and sets CMD_ABORTED when the core goes down while that record stands. The record clears after two idle samples, so that a core reset whose idle level crosses one edge ahead of ``core_up`` still counts.
     - The same run: STATUS 00000000 after the abandoned pass on the sources without the change, CMD_ABORTED with it; ``rst_n`` 100 ``pclk`` cycles after a command's end, with and without ``presetn`` in the command, leaves CMD_ABORTED 0.
   * - A3
     - ``rst_n`` within five ``pclk`` cycles after ``presetn`` rises, while the core still runs a command: the core clears its busy level in its own reset before the APB side's synchronizers have left theirs, so no record of the command reaches the APB side and CMD_ABORTED can read 0.
     - minor
     - None in the RTL: the APB side cannot tell this case from a core that was idle. The interface document lets CMD_ABORTED read either value there.
     - Seen in a simulation outside the project's runs (``rst_n`` one ``pclk`` cycle after ``presetn`` rises); no run of the testbench covers it.
   * - A4
     - A probe of a bucket whose overflow chain holds k entries occupies k - 1 more cycles than one behind a chain of one entry, also with at most two matches, until the next pass.
     - moderate
     - None: the chain's entries lie in one single-port macro and are read one a cycle. Listed as the miss ``probe_cycles_overflow_chain``.
     - ``make bench-misses``, run ``test=overflow,seed=2,checks,overflow_probe_cycles``: 108 cycles for 40 probes behind a chain of three entries, 40 behind a chain of one.
   * - A5
     - With ``clk`` far slower than ``pclk``, four ``pclk`` cycles of ``presetn`` end before the core takes a command that its synchronizer already caught, so the APB side reads CMD_BUSY 0 and the core then runs the command.
     - moderate
     - ``presetn`` lasts at least four ``pclk`` cycles and four ``clk`` cycles (interface document, section Resets).
     - No run of the testbench uses a ``clk`` slower than 4.73 ns, so the case is not run here.
   * - A6
     - The locked testbench's first read after a command does not allow for ``presetn`` during the command, where the interface document lets the first copy show the pass for one more copy cycle.
     - minor
     - The checks of A1 and A2 read STATUS after ``presetn`` without that task. The locked testbench is not changed.
     - Listed in the release notes' weaknesses.

