Interface of hj_slice
=====================

The slice takes build and probe tuples on one AXI4-Stream input and returns match records on one AXI4-Stream output. Software controls it over APB4. This document gives everything that is seen at the ports and in the registers, in enough detail to verify the block without its RTL. The internal structure is in the plan.

Ports
-----

Every output comes straight from a flip-flop. All ports except ``pclk``, ``presetn`` and the APB signals belong to the core clock ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.066 GHz (0.938 ns) in function mode, 1.2 GHz (0.833 ns) in the 1.2 GHz grade
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk`` (synchronized inside)
   * - ``s_tuple_tvalid``
     - in
     - 1
     - A tuple is offered
   * - ``s_tuple_tready``
     - out
     - 1
     - The slice takes the offered tuple on this edge
   * - ``s_tuple_tdata``
     - in
     - 64
     - Key in [31:0], row ID in [63:32]
   * - ``s_tuple_tuser``
     - in
     - 1
     - 0 for a build tuple, 1 for a probe
   * - ``m_match_tvalid``
     - out
     - 1
     - A beat of one or two match records is offered
   * - ``m_match_tready``
     - in
     - 1
     - The receiver takes the beat on this edge
   * - ``m_match_tdata``
     - out
     - 256
     - Record 0 in [127:0], record 1 in [255:128]
   * - ``m_match_tkeep``
     - out
     - 32
     - [15:0] all ones when record 0 is present, [31:16] all ones when record 1 is present
   * - ``m_match_tlast``
     - out
     - 1
     - The beat is the last one of its probe
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz at most, asynchronous to ``clk``; either clock may run slower than its function-mode rate, never faster
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk`` (synchronized inside)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1
     - Low while the APB side is in reset, high otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid in the access phase
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; held at 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs; 0 in function mode until the chains are stitched

Speed grades
~~~~~~~~~~~~

The slice is delivered in release 4.0 in three layouts of one function: at 1.066 GHz in the planned outline, at 1.2 GHz (the 1.2 GHz grade) in the same outline, and at 1.066 GHz on a smaller outline (the compact derivative). All three have the ports above, with the pins in the same order along each edge, and the same registers, resets and test modes, and the rules and cycle counts of this document hold for all three. They differ in the function-mode rate of ``clk`` and in the port budgets that follow from it. A budget is the delay that the block leaves outside it on each port, counted from the mean clock arrival at the block's registers, as the integration notes give in section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 1.066 GHz and compact
     - 1.2 GHz grade
   * - ``clk`` in function mode
     - 1.066 GHz (0.938 ns)
     - 1.2 GHz (0.833 ns)
   * - ``pclk`` in function mode
     - 200 MHz at most
     - 200 MHz at most
   * - Both clocks in shift mode
     - 100 MHz
     - 100 MHz
   * - Tuple port (``s_tuple_*``), input and output delay
     - 610 ps
     - 542 ps
   * - Match port (``m_match_*``), input and output delay
     - 420 ps
     - 373 ps
   * - APB port, input and output delay
     - 2.0 ns
     - 2.0 ns
   * - Latency limit of 10 cycles, in time
     - 9.38 ns
     - 8.33 ns

The bounds in ``pclk`` cycles of section Registers hold at the grade's function-mode rates as well, because only the core clock is faster.

Tuples
------

A tuple is transferred on a rising edge of ``clk`` where ``s_tuple_tvalid`` and ``s_tuple_tready`` are both high. The slice accepts one tuple a cycle. It never drops a transfer once ``s_tuple_tready`` is high, and ``s_tuple_tready`` is low in these cases:

- while the core is in reset, during the descriptor sweep that follows it, and until the first CLEAR command after it has completed;
- from at most three cycles after the core has seen a CLEAR or RELINK command, which it does within four ``clk`` cycles after the ``pclk`` edge that samples the setup phase of the write or, while a pass runs, when the pass ends, until that command has completed;
- while a relink pass runs;
- while the internal skid buffer is full because the pipeline is held (back-pressure from the output, multi-cycle probes).

A build tuple (``s_tuple_tuser`` = 0) adds the entry {key, row ID} to the table. The bucket of a key is ``b[i] = XOR over j of (key[j] AND MASK_i[j])`` for i = 0 to 8, an H3 hash with the nine masks captured at the last CLEAR.

A probe (``s_tuple_tuser`` = 1) returns one match record for each table entry whose key equals the probe key. A probe observes every build tuple accepted before it and none accepted after it. A probe with no match produces no beat.

Match records and beats
-----------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Row ID of the probe
   * - [63:32]
     - Row ID of the build entry
   * - [95:64]
     - Key
   * - [104:96]
     - Bucket
   * - [105]
     - Overflow: 1 when the entry was found on the bucket's overflow chain
   * - [127:106]
     - Zero

A beat carries the records of one probe only, at most two, in record 0 first. A beat with one record has ``m_match_tkeep`` = 0x0000FFFF and zeros in [255:128]. The last beat of a probe has ``m_match_tlast`` high. Probes leave in the order in which they were accepted, and a probe with no match produces no beat. The output holds its beat until it is taken, as AXI4-Stream requires, and ``m_match_tvalid`` never falls without a transfer except by ``rst_n``. While ``m_match_tvalid`` is low, ``m_match_tdata``, ``m_match_tkeep`` and ``m_match_tlast`` are 0.

Records leave as soon as they are compared. The slice compares a probe in results, one a cycle: one result for each row set of eight block entries (a block of n entries has max(1, ceil(n/8)) row sets), where the last row set also holds the first overflow entry, then one result for each further overflow entry. A result holds the records of its entries in block order, then in overflow-chain order. Beats are formed from the list L of the records that wait, followed by those of the current result:

- In the probe's last result, L leaves in beats of two, the last beat with one record when L is odd, and the last beat carries ``m_match_tlast``. When L is empty but an earlier beat of the probe has left, the probe is closed by a null beat: ``m_match_tkeep`` is 0, ``m_match_tdata`` is 0 and ``m_match_tlast`` is high. When L is empty and no beat has left, the probe gives no beat.
- In any other result, when no beat of the probe has left yet and L holds one or two records, they leave at once as one beat. Otherwise beats of two leave while L holds three or more records, and the one or two records left over wait for the next result.

So a probe's first record never waits for a partner, and a later odd record waits until the next result brings a partner or the probe ends. Each record carries its own overflow flag, so a beat can pair the last block record with the first overflow record. Every beat but the first and the last carries two records. A null beat is a transfer with no data bytes, which the AMBA 4 AXI4-Stream Protocol Specification permits (chapter Interface Signals, section Byte qualifiers); the receiver must accept it and take its ``m_match_tlast``. MATCH_COUNT does not count it.

Table contents and record order
-------------------------------

The order of a probe's records is fixed by the table's linked structure, which the following model describes exactly. Each bucket has a main chain, an overflow chain and a block, each an ordered list of entries. The table is in one of four states: CLEARING, BUILD, RELINKING, COMPACTED.

- CLEAR empties every list, clears the counters and the drop error, and leaves the table in BUILD with no appends since the last pass.
- A build tuple in BUILD is appended at the front of its bucket's main chain.
- A build tuple in COMPACTED is a late insert: it goes to the front of its bucket's overflow chain. When the overflow store already holds 256 entries, it spills instead: it is put at the front of the main chain and the table enters BUILD.
- When the table already holds 2,048 entries (main and overflow entries together, counted over all buckets), a build tuple is dropped. DROP_COUNT counts it and the drop error bit is set. The input does not stall for this.
- A relink pass sets, for every bucket, the block to the main chain followed by the overflow chain, then the main chain to the overflow chain followed by the old main chain, and empties the overflow chain. The table then enters COMPACTED.
- A probe that finds the table in BUILD with entries appended since the last pass first runs a pass (this counts as contention). It then returns the records of its bucket's block, in block order, followed by those of its overflow chain, in chain order, with the overflow bit set.

Chains are ordered newest first, so a bucket built in one burst and relinked returns its records from the newest build tuple to the oldest. A pass started by a probe adds that pass's length to the probe's latency.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Build and probe of one bucket back to back, in either order, in any mix
     - Each probe sees exactly the builds accepted before it, in the order given above.
   * - Late insert followed at once by a probe of its bucket
     - The probe returns the new entry first among the overflow records.
   * - Build in BUILD followed at once by a probe of its key
     - The probe starts a pass, which includes the build.
   * - Spill followed at once by a probe of the spilled key
     - The spill leaves the table in BUILD, so the probe starts a pass, and its record has the overflow bit clear.
   * - Several builds arriving after a spill
     - They go to the main chain at one tuple a cycle. No pass starts until a probe arrives or RELINK is written.
   * - CLEAR arriving mid-traffic
     - ``s_tuple_tready`` falls. Every tuple accepted before it acts on the old table, and every record of those probes leaves the output before the sweep starts (so CLEAR waits for ``m_match_tready``). Then the masks are captured, the table is emptied and the counters are cleared. Tuples accepted after ``s_tuple_tready`` rises again act on the new table.
   * - RELINK arriving mid-traffic
     - ``s_tuple_tready`` falls, every accepted tuple completes, and then the pass runs. Tuples accepted after ``s_tuple_tready`` rises see the compacted table.
   * - CLEAR or RELINK written while a pass started by a probe runs
     - The pass completes first; the command then runs as above.
   * - A command written while another is in flight
     - Completes with ``apb_pslverr`` and has no effect.
   * - A mask written while a command is in flight
     - Completes with ``apb_pslverr`` and has no effect, also for a write with no strobes set. This holds while CMD_BUSY reads 1, the wait for fresh copies after a command included.
   * - A command written in the first ``pclk`` cycle after CMD_BUSY falls
     - Accepted as any other command.
   * - A command written while the core is in reset (STATUS.CORE_RESET = 1)
     - Completes with ``apb_pslverr`` and has no effect.
   * - RELINK written after ``rst_n`` before the first CLEAR
     - Runs a pass over the empty table (STATE 3, PASS_COUNT 1) and leaves INITIALIZED 0 and ``s_tuple_tready`` low.
   * - ``rst_n`` asserted while a command is in flight
     - The command is abandoned: CMD_BUSY clears and CMD_ABORTED is set. The core starts from reset and needs a new CLEAR.
   * - ``presetn`` asserted while a command is in flight
     - The core still completes a command whose request it had seen. A command written less than two ``clk`` cycles before ``presetn`` falls can be lost, and then it has no effect and CMD_BUSY falls as for an idle core. CMD_BUSY reads 1 after ``presetn`` until the core is known to be idle, so a new command or mask write in that time completes with ``apb_pslverr``. When ``rst_n`` falls during a command that the core still runs, after the APB side knows the state of the core again, CMD_ABORTED is set. When it falls before then (up to eight ``pclk`` cycles after ``presetn`` rises), CMD_ABORTED may read either value. The masks keep their values through ``presetn``.
   * - ``rst_n`` asserted after a command has completed, while CMD_BUSY waits for fresh copies
     - CMD_ABORTED stays 0 when ``rst_n`` falls four ``pclk`` cycles or more after ``s_tuple_tready`` rises at the command's end, and may read either value when it falls within those four cycles. CMD_BUSY clears as the APB side sees the core reset, and CORE_RESET reads 1. The copies show the core's state after the reset once the next copy arrives.
   * - ``presetn`` asserted while CMD_BUSY waits for fresh copies, or late in a command
     - As for ``presetn`` during a command: CMD_BUSY falls once the APB side knows that the core is idle, without waiting for a copy taken after the command. The copies read 0 until the first copy after ``presetn`` and can then show, for up to one copy cycle, a snapshot taken before the command ended (for example STATE 2 and the old PASS_COUNT after RELINK). Software that resets the APB side during a command must read STATUS again after 24 ``pclk`` cycles.
   * - Main and overflow entries reach 2,048
     - Further build tuples are dropped as described above; probes are unaffected.
   * - A drop while DROP_COUNT holds 0xFFFF
     - DROP_COUNT stays at 0xFFFF and DROP_ERROR stays 1 until ``rst_n`` or a CLEAR clears both; BUILD_COUNT still counts the tuple.
   * - Overflow store full in COMPACTED
     - The late insert spills to the main chain; the next probe or RELINK starts a pass, which folds all 256 overflow entries into the chain store and frees the overflow store.

Throughput and latency
----------------------

With ``s_tuple_tvalid`` and ``m_match_tready`` held high, the slice accepts one tuple a cycle when:

- every build tuple is accepted, and
- a probe with at most two matches occupies one cycle where its block holds at most eight entries and its overflow chain at most one entry. Longer blocks and longer chains are misses of that limit, given below. A probe with m matches in a block of up to eight entries occupies ceil(m/2) cycles. A block of n entries gives ceil(n/8) results and an overflow chain of k entries k - 1 more, since its first entry is read with the last row of the block, and each result occupies the cycles given below.

These counts take a source that offers a tuple in every cycle. With ``m_match_tready`` held high, each cycle with ``s_tuple_tvalid`` low delays the results of every later probe by at most one cycle against such a source (one case at a pass, given below, adds one more), and never brings one earlier. The exact rule is this. A cycle with ``s_tuple_tvalid`` low costs one cycle when the pipeline's first stage moves on in it with no tuple waiting in the skid buffer: that stage then takes an empty slot, which moves on with the pipeline and is not squeezed out when a later stage holds the pipeline, so every later tuple enters one cycle later and the results of every later probe leave one cycle later. With no earlier tuple in the pipeline this moves the later tuples' acceptance too, and their latency stays as given below. The cycle costs nothing when the first stage is held in it, behind a probe that occupies several cycles, since the tuple offered next still enters the first stage when it moves on. A pass started by a probe can take up such delays, since it starts only once the tuples ahead of the probe have passed the stages that read the table. A tuple that a low cycle keeps from being accepted before ``s_tuple_tready`` falls for that pass is accepted after the pass, and its results leave up to one cycle later than the rule gives. Under back-pressure the bound does not hold, since a delayed beat can meet a later cycle with ``m_match_tready`` low.

The latency of a probe is counted from the cycle of its acceptance to the cycle of its first record's transfer, with the output ready and no older records waiting. A probe whose first record lies in its result k (1 for the first row set) has a latency of 7 + k cycles. So every probe whose first match lies among the first 24 entries of its block has a latency of 8 to 10 cycles, whatever the block's length, and a first match on the overflow chain of a block of up to eight entries comes 7 + j cycles after acceptance for overflow entry j. A pass started by the probe adds the pass.

A result occupies one cycle, or one cycle for each beat that it sends when it sends more than one. With n records in L, the last result sends ceil(n/2) beats (one, the null beat, when L is empty after an earlier beat), and any other result floor((n - 1)/2) beats once L holds three or more records, so a probe with m records over R results occupies at least max(R, ceil(m/2)) cycles.

Two cases lie beyond what eight single-port bank macros can give, since they deliver eight entries a cycle, and both are misses of the latency and throughput limits. A probe whose first match lies beyond entry 24 of its block has a latency of 7 + k cycles, over the limit of 10 cycles (11 for entries 25 to 32, and one cycle more for each further eight entries). A probe of a block of more than eight entries occupies one cycle for each row set, ceil(n/8) cycles for n entries (two or three up to 24 entries), even with at most two matches, against one cycle in the limit. A probe of a bucket whose overflow chain holds k entries occupies k - 1 cycles more than the limit of one cycle, even with at most two matches and all of them in the block, until the next pass folds the chain in (up to 255 more with a full overflow store), since the chain's entries lie in one single-port macro and are read one a cycle. This is a third miss of the throughput limit, not a condition of it: 40 probes behind a chain of three entries are accepted over 108 cycles against 40.

A pass takes about one cycle per table entry plus one per bucket (at most about 2,600 cycles, and 2,516 cycles for 2,000 entries in the testbench). CLEAR takes 128 cycles after the drain. A CLEAR written while the core sweeps the descriptors after ``rst_n`` waits for that sweep to end, so ``s_tuple_tready`` rises no sooner than 256 cycles after the core leaves reset.

Registers
---------

The register file is in the APB clock domain. Every access completes without wait states once ``apb_pready`` is high. A write acts on the ``pclk`` edge that samples its setup phase. ``apb_prdata`` and ``apb_pslverr`` are 0 outside the access phase of a transfer, and ``apb_prdata`` is 0 in the access phase of a write. Addresses not listed, and writes to read-only registers, complete with ``apb_pslverr`` and have no effect; such reads return 0. A write updates only the bytes whose ``apb_pstrb`` bit is set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x484A0001
   * - 0x004
     - CONFIG
     - RO
     - [7:0] MATCH_QUEUE_DEPTH in records, [15:8] 9 (bucket index bits), [31:16] 2048 (entry capacity)
   * - 0x008
     - COMMAND
     - WO
     - Write [1:0] = 01 for CLEAR, 10 for RELINK, with ``apb_pstrb[0]`` set. 00, or ``apb_pstrb[0]`` clear, has no effect and completes without ``apb_pslverr``, also while CMD_BUSY reads 1. 11 completes with ``apb_pslverr``. Bits [31:2] are ignored. Reads return 0.
   * - 0x00C
     - STATUS
     - RO
     - See below
   * - 0x010
     - OCCUPANCY
     - RO
     - [11:0] chain store entries in use, [24:16] overflow entries in use. During a pass [11:0] also counts the overflow entries copied so far, and [24:16] returns to 0 when the pass ends.
   * - 0x014
     - BUILD_COUNT
     - RO
     - Build tuples accepted, dropped ones included, 32 bits
   * - 0x018
     - PROBE_COUNT
     - RO
     - Probes accepted, 32 bits
   * - 0x01C
     - MATCH_COUNT
     - RO
     - Records transferred at the output, 32 bits
   * - 0x020
     - DROP_COUNT
     - RO
     - Build tuples dropped, 16 bits, held at 0xFFFF once it gets there
   * - 0x024
     - SPILL_COUNT
     - RO
     - Late inserts that spilled, 16 bits
   * - 0x028
     - PASS_COUNT
     - RO
     - Relink passes completed, 16 bits
   * - 0x040 to 0x060
     - MASK0 to MASK8
     - RW
     - Hash mask i at 0x040 + 4i. Not reset; software writes all nine before the first CLEAR.

The counters wrap, except DROP_COUNT, which holds 0xFFFF once it gets there (releases 1.1 and 2.0 wrapped it), so that software reading it now and then can tell that more than 65,535 build tuples were dropped. The counters, OCCUPANCY and the drop error are cleared by ``rst_n`` and when a CLEAR starts its sweep. BUILD_COUNT and PROBE_COUNT count a tuple when it leaves the hash stage, a few cycles after its transfer while the pipeline moves. A tuple accepted while the pipeline is held (back-pressure from the output, a multi-cycle probe, a pass) is counted only once the pipeline moves on, so for as long as the hold lasts these two registers can read up to three fewer tuples than were accepted (the skid buffer, the input register and the hash stage), however fresh the copy. This departs from the rule that a value read is at most 24 ``pclk`` cycles old, and is an open item of the block (``probe_count_at_port``). OCCUPANCY, STATUS bits [4:0], DROP_COUNT and SPILL_COUNT take a build tuple into account at the same stage, so the same lag of up to three tuples applies to them.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Name
     - Meaning
   * - [1:0]
     - STATE
     - 0 CLEARING, 1 BUILD, 2 RELINKING, 3 COMPACTED
   * - [2]
     - INITIALIZED
     - A CLEAR has completed since ``rst_n``
   * - [3]
     - DIRTY
     - Entries have been appended to main chains since the last pass or CLEAR
   * - [4]
     - DROP_ERROR
     - A build tuple was dropped since the last CLEAR
   * - [8]
     - CMD_BUSY
     - A command is in flight, the copies do not yet hold core state taken after the last command ended, or the APB side does not yet know that the core is idle
   * - [9]
     - CORE_RESET
     - The core is in reset
   * - [10]
     - CMD_ABORTED
     - The last command was abandoned by ``rst_n``; cleared by the next accepted command and by ``presetn``. Near a command's end and just after ``presetn`` it may read either value (section Cases where requests meet)

Bits [4:0], OCCUPANCY and the counters are copies of core state that are refreshed continuously. A value read is at most 24 ``pclk`` cycles old while both clocks run at their function-mode rates. Bits [10:8] are APB-side state.

After CLEAR or RELINK, CMD_BUSY stays 1 until the copies hold core state taken after the command ended. The first read of STATUS, OCCUPANCY or a counter after CMD_BUSY falls therefore shows the command's outcome, together with whatever tuples accepted after the command have changed since: after CLEAR, INITIALIZED set and OCCUPANCY and the counters counting only tuples accepted after the CLEAR (all 0 when none was sent); after RELINK, PASS_COUNT advanced by one and, when no tuple has spilled since, STATE 3 (COMPACTED). Neither shows STATE 0 (CLEARING) or 2 (RELINKING) of the command itself. While both clocks run at their function-mode rates, CMD_BUSY falls on one of the first 12 rising edges of ``pclk`` after ``s_tuple_tready`` rises at the end of the command, so a read whose setup phase starts on the 12th edge or later sees it low. A command is accepted in the first transfer that can see CMD_BUSY low. CMD_BUSY falls without a fresh copy only when ``rst_n`` resets the core or ``presetn`` resets the APB side during the command or the wait that follows it, as the table of cases above gives. Release 1.0 let CMD_BUSY fall as soon as the core had acknowledged the command, so the copies could still show the state from before its end for up to 24 ``pclk`` cycles.

Resets
------

Each reset is synchronized in its own domain by two flip-flops and then acts synchronously. A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - Discards every tuple and record in the core, clears the counters, lowers ``s_tuple_tready`` and ``m_match_tvalid`` within three ``clk`` cycles, and abandons a command in flight. After ``rst_n`` rises the core sweeps the descriptors for 128 cycles and then stays not ready until a CLEAR completes. STATE reads 0 (CLEARING) from ``rst_n`` until the first CLEAR completes or a RELINK starts its pass. The masks in the register file are kept.
   * - ``presetn``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - Resets STATUS bits [10:8] to their post-reset values and the copies to 0, and holds ``apb_pready`` low. The masks keep their values. ``apb_pready`` rises within three ``pclk`` cycles after ``presetn`` rises. A transfer whose access phase is waiting completes then, and a CLEAR, RELINK or mask write that waited completes with ``apb_pslverr`` and has no effect. The first copy after ``presetn`` can hold a snapshot taken before ``presetn`` fell, for one copy cycle. STATUS.CMD_BUSY and STATUS.CORE_RESET read 1 until the APB side knows the state of the core, at most eight ``pclk`` cycles after ``presetn`` rises.

The lengths cover the two-flop synchronizer of the reset itself and the synchronizer on the far side of each crossing that must see it: the APB side sees the core reset through ``CORE_RESET`` only if it lasts four ``pclk`` cycles. The length of ``presetn`` also covers the core's command synchronizer, so that a request that the core caught before ``presetn`` is pending when the APB side leaves reset. Neither the core's status snapshot nor the core half of the copy cycle has a reset, so after power-up the first copy that the APB side takes can carry the snapshot's power-up value in STATUS bits [4:0], OCCUPANCY and the counters, until the next copy arrives. The first reads after CMD_BUSY falls at the end of the first CLEAR show the core's state, as for every command.

Test modes
----------

In shift mode, ``scan_en`` is 1, both clocks run at 100 MHz from the tester, and every clock gate passes its clock. The sixteen chains hold one clock domain each. Their order is given by the layout's scan report.
