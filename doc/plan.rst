Tholos-HJ hash-join slice
=========================

The slice holds the build side of one hash-join partition and answers probes against it. Build tuples (32-bit key, 32-bit row ID) are hashed into 512 buckets and appended to per-bucket chains. A relink pass copies every chain into a contiguous block of the bucket store, so that a probe reads its whole block in one cycle, compares up to eight keys in parallel and emits match records. Build tuples that arrive after the pass are kept on an overflow chain that probes walk until the next pass folds it in. The accelerator carries 32 slices, one per partition, and each slice takes one 64-bit tuple a cycle, which matches the memory bandwidth of the four DDR5-8533 DIMMs behind them (8533 MT/s divided by eight gives the 1.066 GHz core clock).

The block is ``hj_slice``, implemented flat on ASAP7 with a seven-metal stack (M1 to M7; M8, M9 and their vias removed), at 0.938 ns at SS, 0.63 V, 100 C. A grade of the same RTL at 1.2 GHz is given in section Speed grade of 1.2 GHz. What is seen at the ports and registers is specified in the interface document, which this plan does not repeat.

Operation
---------

After ``rst_n`` the core sweeps the descriptors empty and waits for software. Software writes the nine hash masks and the CLEAR command. CLEAR captures the masks, sweeps the descriptors again, returns the chain and overflow free pointers to zero and leaves the table in BUILD. Build tuples are then appended to their buckets' chains at one a cycle. Software writes RELINK after the last build tuple and waits for STATUS.CMD_BUSY to fall. The pass compacts every chain into the bucket store and leaves the table in COMPACTED. Probes then stream at one a cycle. A build tuple that arrives in COMPACTED is a late insert on its bucket's overflow chain, which probes walk after the block. The next pass folds the overflow chains into the main chains and the block.

Special cases, each specified in the interface document, are a probe that arrives while appends are waiting for a pass (it starts the pass), a full overflow store (a late insert spills to the main chain), and a full table (the build tuple is dropped).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 14 14

   * - Store
     - Instances
     - Organization
     - Written by
     - Read by
   * - Chain store, entries
     - ``u_chain_bank0`` to ``u_chain_bank7``, 256x64
     - Entry F in bank F[2:0], row F[10:3], word {row ID, key}
     - append, relinker
     - relinker
   * - Chain store, next pointers
     - ``u_chain_next_lo`` (256x64), ``u_chain_next_hi`` (256x32)
     - Row r holds the eight 12-bit pointers of chain row r: slot s in bits [12s+11:12s] of the 96-bit row, {valid, index[10:0]}; bits [63:0] in the low macro
     - append (whole rows), relinker
     - relinker
   * - Bucket store
     - ``u_bucket_bank0`` to ``u_bucket_bank7``, 256x64
     - Entry E in bank E[2:0], row E[10:3], word {row ID, key}
     - relinker
     - probe
   * - Descriptor store
     - ``u_desc_bank0`` to ``u_desc_bank3``, 128x64 1R1W
     - Bucket b in macro b[1:0], row b[8:2]
     - append, late insert, relinker, sweep
     - probe, append, late insert, relinker
   * - Overflow entries
     - ``u_ovf_entry``, 256x64
     - Entry O, word {row ID, key}
     - late insert
     - probe, relinker
   * - Overflow pointers
     - ``u_ovf_next``, 256x32
     - Entry O: [0] valid, [8:1] next, [12:9] tag, rest zero
     - late insert
     - probe, relinker

Each wrapper (``hj_sram_256x64``, ``hj_sram_256x32``, ``hj_rf_128x64``) holds its macro as ``u_ram`` and sits directly in ``hj_slice``.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - [10:0]
     - base
     - relinker
   * - [22:11]
     - count
     - relinker
   * - [23], [34:24]
     - chain head valid, chain head index
     - append (and spill), relinker
   * - [35], [43:36]
     - overflow head valid, overflow head index
     - late insert, relinker
   * - [52:44]
     - overflow count
     - late insert, relinker
   * - [56:53]
     - version
     - relinker
   * - [63:57]
     - zero
     - relinker

Each field is written under the macro's write mask, so the append path and the relinker never rewrite a field that they do not own. The sweep and the relinker write whole words. The 256-word macros have no write mask and are single-port: the chain store is read only by the relinker, the bucket store is written only by the relinker, and no stage of the pipeline shares a port with another in one cycle.

The macros draw most of the block's power (129 of the 139 mW of the workload, run record Whole sign-off of release 1.0), so a store is read in a cycle only when a tuple, a walk, the relinker or a row held for a waiting tuple needs the word:

- a descriptor macro, for the bucket of the tuple that enters the read stage, and for the relinker's next bucket in each cycle of a pass;
- a bucket bank, for each row set of a probe in which the bank holds one of the probe's block entries;
- the overflow macros, for the head entry in a probe's last row set when its overflow count is not zero, for each further entry of its walk, and for the relinker's overflow walk;
- a chain bank and the pointer macros, for the relinker's chain walk.

A stage held with its tuple reads its last address again. In every other cycle, the idle cycles after reset, between tuples and after a command included, no macro is read.

The project's models of the three macros (``models/``) replace the word on a write, give an undefined output while the macro is not enabled and in a write cycle, and give an undefined read when a read and a write of the register file meet on one row. Sign-off is given these models.

Walks and versions
~~~~~~~~~~~~~~~~~~

The descriptor's overflow count ends every overflow walk, in the probe and in the relinker. Every overflow entry reachable from a descriptor was written after that bucket's last pass, because each pass clears every overflow head and count and returns the overflow free pointer to zero. A comparison of an entry's tag with the descriptor's version would therefore never fail, so none is built. Each pass writes the version plus one (modulo 16) into every descriptor, and each late insert writes the bucket's version into its entry's tag, so that a dump of the stores shows which pass an entry belongs to. Nothing in the block reads the tags, so a fault in the version bits is not seen at the ports. The testbench therefore reads the overflow pointer store as a dump, through the macro model, and compares every stored tag with the reference model after late inserts and after each pass.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Module
     - Work
   * - ``hj_ingress``
     - Tuple input register at the west pins and a one-entry skid; ``s_tuple_tready`` from a flip-flop
   * - ``hj_hash``
     - H3 hash of the key with the nine masks, bucket[8:0] registered with the tuple
   * - ``hj_append``
     - Chain and overflow free pointers, allocation, spill and drop decisions at the hash stage; chain-store and overflow-store writes; the 96-bit pointer staging row
   * - ``hj_desc``
     - Descriptor read, forwarding of the two older updates in flight, the descriptor register, field writes, the sweep
   * - ``hj_relink``
     - Relink pass: staging flush, main-chain walk, overflow walk and fold, bucket-store writes, descriptor writes
   * - ``hj_probe``
     - Bank row addresses for each row set, overflow walk addresses, per-bank key compare, match bits and row IDs
   * - ``hj_pack``
     - Record selection (two a cycle, block order then overflow order), beat assembly, pending records, match queue of ``MATCH_QUEUE_DEPTH`` records
   * - ``hj_egress``
     - Output register and skid; ``m_match_tready`` enables only these
   * - ``hj_ctrl``
     - Table state, command sequencing, drain and pass triggers, hold registers, counters
   * - ``hj_regs``
     - APB4 slave, register file, command and status crossings

Probe pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - ``s_tuple`` handshake; the tuple is registered at the west edge (stage 0 register)
   * - 1
     - hash
     - Hash from the stage 0 register; allocation, spill, drop and pass decisions; bucket, tuple and allocation registered (stage 1)
   * - 2
     - read
     - Descriptor read address presented to macro bucket[1:0], row bucket[8:2] (stage 2)
   * - 3
     - descriptor
     - Macro data, with the updates of the tuples in stages 4 and 5 forwarded for a matching bucket (stage 4 first); registered as the descriptor register D (stage 3); the walk and row-set holds decided from the merged word
   * - 4
     - fetch
     - Probe: eight bank row addresses for row set 0 and the overflow head address. Build: chain-store or overflow-store write and the descriptor field write
   * - 5
     - compare
     - Key compare beside each bank and for the overflow entry; nine match bits and row IDs registered (stage 5); the record count of the result decided for the pack hold
   * - 6
     - pack
     - First two remaining records selected in block order then overflow order and formed into a beat (stage 6)
   * - 7
     - queue
     - Beat written to the match queue, or passed straight to the output register when the queue is empty
   * - 8
     - output
     - ``m_match_tvalid`` with the first record

The first record leaves eight cycles after acceptance, two under the limit of ten. The two spare cycles stay free for transport registers that placement may call for; any that is added is stated here and in the interface document.

Forwarding. A build tuple writes its descriptor update at the end of cycle 4. The tuple behind it reads its descriptor address at the end of its own cycle 2, which is the same edge as the older tuple's cycle 3, so it misses the write. The second tuple behind meets the write on the same edge, which gives an undefined read. Stage 3 therefore merges the update of the tuple in stage 4 (nearer, wins) and of the tuple in stage 5 over the macro's word, field by field, when the bucket matches. An update carries the new field values (chain head, or overflow head and the incremented overflow count), so forwarding the value is enough.

Bank addresses. For row set i of a block with base B, bank k reads row (B + 8i)[10:3] plus one where k is below B[2:0]. The entry from bank k sits at position p = (k - B[2:0]) mod 8 of the row set and is valid when 8i + p is below the count. Block order is position order. Row sets R = max(1, ceil(count/8)).

Overflow walk. The overflow head address is presented in the cycle of the last row set, so that block records come before overflow records in compare order. Each further overflow address comes straight from the pointer macro's output (next field) in the cycle that it arrives, so a walk reads one entry a cycle for the overflow count.

Pack. The packer holds up to two pending records of the current probe and a flag that a beat of the probe has left. Each cycle it takes the pending records and the records of the compare result, in order. Before the probe's first beat, one or two records leave at once, so the first record is never kept back. After it, pairs leave while three or more records are at hand and the one or two left over stay pending for the next result, so that the output keeps to two records a beat. In the probe's last result everything leaves, the last beat with ``m_match_tlast``, and when nothing is left a beat without records (``m_match_tkeep`` zero) carries ``m_match_tlast``. The hold condition is the same in both cases: more than four records in a result that is not the last, more than two in the last. Records left over beyond the beat keep the compare register held.

Holds
~~~~~

A hold stops a group of stages for one cycle by clearing the enables of their clock gates. Every hold is a flip-flop, decided one cycle ahead from state that is known then, so that it can drive the clock-gate enables across the die in a full cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Hold
     - Stages held
     - Raised when
   * - Records left
     - 0 to 5
     - The records of the compare result that will stand in stage 5, with the pending records, will not all be emitted in the coming cycle
   * - Queue full
     - 0 to 7
     - The queue would have fewer than two free records after the write in flight; the occupancy after the write in flight is used, never the current one
   * - Row set
     - 0 to 3
     - The probe in stage 4 has further row sets after this one
   * - Overflow walk
     - 0 to 4
     - The probe in stage 4 reads two or more overflow entries; the walk length is the descriptor's overflow count, known in stage 3
   * - Pass or command
     - 0 to 1
     - A pass or command has been decided; the stages ahead drain, and the relinker owns every port once they are empty

A macro captures its address at the end of the stage that presents it, so it acts as a pipeline register that a clock gate cannot hold. Each macro's address and enable therefore come from an ungated register of the last address presented, and under a hold the macro reads that address again, which belongs to the tuple that waits for its data. Writes, allocations and counters are qualified by the hold. The ingress skid takes the tuple accepted in the cycle in which the hold reaches stage 0, and ``s_tuple_tready`` falls from its flip-flop in the next cycle.

Relink pass
-----------

A pass starts after the stages ahead of stage 2 have drained. It first writes the pointer staging row to the pointer store if it is partly filled. The staging register keeps its contents when it is flushed, because the row is written whole and later entries of the same row must not clear earlier slots. For each bucket in order the relinker:

#. reads the descriptor;
#. walks the main chain from its head, one entry a cycle: the pointer macros' output, the slot select by the entry's index and the next address to ten macros (eight chain banks and both pointer macros) make one cycle, the tightest loop of the design;
#. writes each entry to bucket-store entry E, counting up from the running base;
#. walks the overflow chain for the overflow count, writes each entry to the bucket store, copies it to the chain store at the free pointer F and puts its next pointer in the staging row: F + 1 for every copy but the last, and the old main-chain head for the last, so that the main chain becomes the overflow chain followed by the old main chain;
#. writes base, count, chain head (the first copy, if any), the version plus one and a cleared overflow head and count.

The overflow free pointer returns to zero at the end of the pass, the table enters COMPACTED and the held probe reads its descriptor one cycle after the relinker's last descriptor write. A pass takes about one cycle per entry plus one per bucket, at most about 2,600 cycles (2,516 cycles for 2,000 entries in the testbench's run ``test=apb_reset,seed=7,checks``).

Commands
--------

The core takes a command when it sees the synchronized request rise and no pass runs. It lowers ``s_tuple_tready``, lets every accepted tuple complete (for CLEAR also every record leave the output), and then runs the command. CLEAR captures the masks (frozen on the APB side from request to acknowledge), sweeps the 128 rows of the four descriptor macros in parallel, clears the pointer staging row, the free pointers, counters and drop error, and enters BUILD. RELINK flushes the staging row and runs a pass. The acknowledge rises when the command has completed. The table state, PASS_COUNT, the cleared counters and INITIALIZED take their new values on the edge at which the core ends the command, so every status snapshot that the core loads after its acknowledge holds the outcome.

From release 1.1 the APB side keeps CMD_BUSY high after the acknowledge until the mirror holds such a snapshot. A two-bit state (``copy_wait``) follows the command: it waits for the synchronized acknowledge, then for the next fall of the status acknowledge, after which the core loads a fresh snapshot, and then for the load of that snapshot into the mirror. ``rst_n`` (seen as the core going down) and ``presetn`` return it to idle. It reads only signals that are already synchronized in the APB domain, so the change adds no crossing. Release 1.0, whose database the change is applied to, let CMD_BUSY fall with the acknowledge.

From release 4.0 a write acts on no ``pclk`` edge at which the APB side is in reset: the write term of the decode is gated by the synchronized reset, since on the first such edge the busy synchronizers still hold their values from before it and would let a MASK or COMMAND write through while its response, evaluated again after the reset, is PSLVERR. CMD_ABORTED rests on two records of a command in flight: the request, which ``presetn`` clears, and the core's busy level as the APB side last saw it (``command_running``). The second is taken once the APB side sees the core up after ``presetn``, and it clears after two idle samples of the busy level (``busy_previous``), so that a core reset whose idle level crosses one ``pclk`` edge ahead of core-up still counts as an abort. Both read only signals that are already synchronized in the APB domain, so the change adds no crossing. The core drops its busy level in its own reset, so a ``rst_n`` that falls before the APB side has seen the core again after ``presetn`` leaves no record, and the interface document lets CMD_ABORTED read either value then.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup, hold uncertainty
     - Domain
   * - ``clk``
     - 0.938 ns
     - 10 ns
     - 30 ps, 8 ps
     - everything but the APB registers
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - 150 ps, 8 ps
     - APB slave and register file

The clocks are asynchronous. Each reset passes a two-flop synchronizer in its own domain and is then used as a synchronous reset. Every crossing uses ``hj_sync``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Direction
     - Scheme
   * - Command request
     - APB to core
     - Four-phase request and acknowledge; the command code and the masks are held from request to acknowledge and captured by the core under the synchronized request (qualified)
   * - Command acknowledge, command busy
     - core to APB
     - Synchronized levels; the APB synchronizers reset to 1, so that after ``presetn`` the APB side counts the core as busy until it knows
   * - Core up
     - core to APB
     - Synchronized level, 0 while the core is in reset
   * - Status copy
     - core to APB
     - Free-running four-phase handshake; the core loads its snapshot only when request and synchronized acknowledge are both low, the APB side captures it under the synchronized request; the snapshot has no reset, so a reset of either side never changes it under a capture

The four-phase command handshake recovers from a reset of either side. The core's edge detector resets to 1, so a request still high when the core leaves reset is not taken, and the APB side drops its request when it sees the core in reset. The minimum reset lengths in the interface document follow from these synchronizers: ``rst_n`` must stay low until the APB side has seen core-up fall (two ``pclk`` edges through the synchronizer and one to act, so four ``pclk`` cycles), and for the core's own synchronizer and pipeline (32 ``clk`` cycles). ``presetn`` must cover its synchronizer and the edge on which the APB side drops its request (two ``pclk`` edges and one to act, so four ``pclk`` cycles). A request that the core's synchronizer caught before that edge must then be taken before the APB busy synchronizers leave their reset value, so that the core's busy level keeps CMD_BUSY high, and the command code and masks still, until the command ends (two ``clk`` edges through the synchronizer and one for the take, so four ``clk`` cycles).

In ``shift`` both clocks run at 100 MHz from the tester, ``scan_en`` is held at 1 by case analysis and every clock gate passes its clock through its test enable. Every flop is a scan flop. Sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``) are stitched by location after global placement. A chain holds one clock domain only, so no lockup latches are needed, and no chain ends on a synchronizer's first stage. The scan ports stand in the RTL, with outputs tied low until stitching.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Interface
     - Edge
     - Budget in ``func``
   * - ``clk``, ``rst_n``
     - south, at the centre channel of the bucket store
     - reset asynchronous, bounded by a maximum delay
   * - Tuple input
     - west
     - 610 ps in and out, leaving about 300 ps; the input register and ``s_tuple_tready`` flip-flop sit at the pins
   * - Match output
     - east
     - 420 ps out and in, leaving about 490 ps
   * - APB4
     - south, west end
     - 2.0 ns in and out of the 5.0 ns period
   * - Scan
     - south, west end
     - none in ``func``

In ``shift`` both clocks run at 10 ns from the tester. The functional ports keep their ``func`` budgets there, and the tester takes 2.0 ns of each period outside the block on the scan ports. Clocks, resets and scan ports are driven by the same BUFx4 as the data ports.

Floorplan
---------

The core is sized so that standard cells and macros fill 52% of it, with an aspect ratio of 1.4 and the long edges north and south. The macros take 14,466 um2: eighteen 256x64 macros of 16.72 x 42 um (12,640 um2), two 256x32 of 8.36 x 42 um (702 um2) and four 128x64 register files of 8.36 x 33.6 um (1,124 um2). Synthesis of the RTL at freeze gives 2,465 um2 of standard cells, each flop counted at the area of its scan twin, so the core is (14,466 + 2,465) / 0.52 = 32,560 um2, or 213.57 x 152.55 um on whole sites and rows. With a margin of eight rows the die is 217.89 x 156.87 um (34,180 um2). The taps add half a point, and the floorplan starts at 52.5%. This outline is fixed for chip integration from RTL freeze on, and the floorplan takes it as given, so a later change of the logic moves the utilization, not the outline.

The 256-word macros are 42 um tall and have all pins on one vertical edge on M4, so they are placed in facing pairs, one mirrored (MY), sharing a 14 um channel for pins, hold buffers and taps. Pairs stand side by side along their pin-free edges. A pair of 256x64 macros with its channel is 47.4 um wide, so the four chain-store pairs make a north row of 190.2 um, centred with 11.7 um to each side. The next-pointer pair sits in the band under the centre of the chain store, because the north row cannot hold it in a 213.57 um core and the relinker's walk loop, from the pointer macros to all ten macros of the chain store, is shortest from there.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - North row, 42 um
     - Chain store, west to east C0 C1, C2 C3, C4 C5, C6 C7
   * - South row, 42 um, east-aligned
     - Bucket store K0 to K7 in four pairs; each channel holds its banks' key comparators and capture flops
   * - Band between the rows, 68 um
     - Along its top, 2 um below the north row and west to east: the overflow pair (O64 O32), a 14 um column of late-insert logic, the next-pointer pair (N64 N32) with its channel under the centre of the chain store, and the two descriptor pairs (D0 D1, D2 D3) beside it. West of the overflow pair, 29.6 um: ingress, hash, append. East of the descriptors, 29.3 um: packer, match queue, egress. Below the macros, 24 um (32 um under the descriptors): the relinker under the pointer pair, the descriptor pipeline and bank address logic under the descriptors, and the probe path from west to east
   * - South-west corner, below the band, 22.6 um
     - APB slave, registers and crossings, beside their pins

Probe data flows west to east along the band. The chain store feeds the relinker from the north. The bucket store sends only match bits and row IDs (33 bits a bank) north-east to the packer, which keeps the 512-bit burst inside the south channels.

Power
-----

M1 and M2 carry the cell rails. M5 and M7 straps run vertically and M6 straps horizontally over the whole core, and every M5 strap takes vias down to the macros' M4 supply rails where it crosses them. The supply feed points land on the M7 straps: one point per rail every 40 um in both directions, VDD at 20 um from the core origin in x and y and VSS at 40 um, each on the nearest M7 strap of its rail. A committed script writes them from the floorplan, and sign-off takes them as the power sources.

Static drop is at most 3% of the supply on each rail. Sign-off judges it at the typical corner, 21 mV of 0.7 V, and the grid is sized to keep within 18.9 mV, 3% of the slow corner's 0.63 V, as well. For the drop the macros draw 2.0 mW per 256x64, 1.2 mW per 256x32 and 1.8 mW per 128x64 (45.6 mW in all) on top of their Liberty power at the workload's activity. That gives 5.0, 4.2 and 7.7 mW per macro, 129 mW of the block's 139 mW, so the grid mostly carries macro current: 10 mA into each VDD feed point and 13 mA into each VSS one, of which there are fewer.

Every layer's straps stand 40/7 = 5.714 um apart for each net, VDD at half that pitch from the core origin and VSS at whole pitches. The VSS feed rows and columns lie 20 um, or 3.5 pitches, off the VDD ones, so every feed point sits on a crossing of an M6 and an M7 strap of its own net. A feed point's current first runs along the M7 strap that it lands on (0.74 ohm/um at 0.544 um) until M6 straps take it sideways, and with a single 0.288 um M6 strap every 5.4 um most of the drop arose within 6 um of the feed points. Each feed row therefore carries six more M6 straps of 0.544 um beside its own, three on each side at a pitch of 0.704 um, across the whole core. The seven straps of such a band have 0.107 ohm/um, against 1.32 for the single strap, and spread the current along the row between the feed points. The M7 and the M5 straps then carry it from the rows, which stand 20 um apart with the nets alternating, into the core. M5 at 0.312 um (1.48 ohm/um) adds half of M7's vertical conductance.

The technology allows no M6 or M7 wire wider than 0.544 um, so M7 is at its widest and its share of the tracks follows from the pitch. The deck allows no M5 wider than 0.48 um, and pdngen builds no via stack from the M2 rails to an M5 strap of 0.408 um, so M5 stays at 0.312 um. A strap blocks its width plus the 72 nm spacing of wide metal and half a minimum wire on each side (84 nm on M5, 88 nm on M6 and M7), and pdngen drops any strap within 0.144 um of another on its layer, so the band straps leave 0.16 um between them.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Layer
     - Straps of each net
     - Blocked share of the tracks, by width
     - Grid share by the track check
   * - M5
     - 0.312 um every 5.714 um
     - 17%
     - 16.5%
   * - M6
     - 0.288 um every 5.714 um, and six of 0.544 um beside each feed row
     - 37%
     - 34.5%
   * - M7
     - 0.544 um every 5.714 um
     - 25%
     - 24.9% (at most 30%)

Signals take 6% of the M5 tracks, 14% of M6 and 3% of M7. On release 1.1's routed layout sign-off reads a drop of 2.23% (15.6 mV) on VDD, worst at the descriptor register file ``u_desc_bank2.u_ram`` at (159.508, 94.032) um, since these files draw the most current for their size, and 2.44% (17.1 mV) on VSS, worst at a buffer at (11.934, 153.360) um, 31 um north of the last VSS feed row. The grid keeps 5.1 points of its 30% of the M7 tracks in hand (24.9% taken), or 2.1 points if the signals' 3.0% of M7 is counted against the same 30%.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at SS
   * - Any register path
     - 938 ps less 30 ps uncertainty, with 5% derate on cells and nets and 10% on the macros, whose timing views are typical only
   * - SRAM read to compare flop
     - 240 ps clock to output (218 ps plus 10%), key compare and capture inside one channel
   * - Descriptor register to bank addresses
     - Addition of one to base[10:3] per bank, the hold multiplexer and the wire to the farthest bank, about 150 um
   * - Relinker walk loop
     - Pointer macro output, slot select, next address to ten macros, in one cycle
   * - Tuple port
     - About 300 ps after 610 ps, pin to flop and flop to pin
   * - Match port
     - About 490 ps after 420 ps
   * - Hold
     - 8 ps uncertainty; the macros' 50 ps hold is met by buffers in the channels

Flops and the clock tree use LVT. SLVT is used only where setup needs it, at most 32% of instances. The SRAM clock pins are sinks of the core tree, balanced with the flops.

Sizing
------

``MATCH_QUEUE_DEPTH`` is the number of records that the match queue holds, an even number from 8 to 14. The queue holds beats of two records, so its depth in beats is half of it. The requirements estimated the block at about 48,000 placed cells. The first synthesis of the complete RTL gave 13,049 cells (about 17,000 placed with the clock tree and hold buffers, run record First placement of the RTL), a third of that estimate, so the depth is set to its largest allowed value, 14 records, and the planned size is corrected to about 17,000 placed cells, with 34,000 as the planned figure of the size check. A record of queue costs about 640 cells, so a depth of 8 would take about 3,800 cells fewer. The RTL at freeze gives 13,673 synthesized and 17,471 placed cells, besides taps and fill (run record Whole sign-off of the null-beat packer). Nothing is added to reach a size.

RTL freeze
----------

The RTL is frozen at commit 7f5dda1, after the whole sign-off run of that commit (run record Whole sign-off of the null-beat packer). A later change of the RTL needs a reason from a sign-off report, a review row or a failing test, named in its commit message.

Verification
------------

A reference model (``tb/hj_model.sv``, transaction level) implements the table model of the interface document and is the testbench's scoreboard. The self-checking testbench was written from the interface document and this plan, separately from the RTL. Its sustained workload builds 1,536 tuples with no bucket over eight entries, issues RELINK and waits for it, and probes 4,096 keys with at most two matches each, with ``s_tuple_tvalid`` and ``m_match_tready`` held high. It prints ``FIGURE build_tuples_per_kcycle``, ``FIGURE probe_tuples_per_kcycle`` and ``FIGURE probe_latency_cycles``. The run ``test=chains`` probes blocks of 8 to 300 entries and prints ``FIGURE block_latency_cycles``, the largest latency of a probe whose first match lies among the first 24 entries, and ``FIGURE block_latency_beyond_24_cycles`` for the others.

Release 1.1's testbench is the same file with a patch (eco/hj_slice_tb.patch). In every run it checks the first reads after CMD_BUSY falls: STATUS must show neither STATE 0 nor STATE 2 of the command itself and must show INITIALIZED, and OCCUPANCY and the counters must lie between the reference model's values at the command's end and at the read. ``+pclk_ns`` and ``+clk_ns`` set the clock periods, and ``+copies`` runs a sequence of commands on an idle core and with tuples in flight, second commands written as CMD_BUSY falls, and ``rst_n`` or ``presetn`` alone while CMD_BUSY waits for the copies. It prints ``FIGURE cmd_busy_tail_pclk``, the largest count of ``pclk`` edges from ``s_tuple_tready`` rising at a command's end to CMD_BUSY falling. The runs ``test=commands,seed=5,copies``, ``test=random,seed=12,pclk_ns=25,copies`` and ``test=random,seed=13,clk_ns=4.73,copies`` assert ``presetn`` alone 2 to 7 ``pclk`` cycles after a command ends. CMD_BUSY then falls without a fresh copy, as in release 1.0, and the copies can show the state from before the command's end for one copy cycle (interface document, section Cases where requests meet; design review, row E1).

Every run also checks the read rule of section Memories. The testbench judges a cycle idle only 16 cycles after the last tuple, beat, command, pass or reset step, and it counts reads exactly over spans that start idle. Short gaps between tuples are therefore judged only inside those spans, and back-to-back traffic under back-pressure and passes started by probes are not counted exactly.

Sign-off's mutant check catches 29 of 30 mutants and 20 of 20 control mutants in release 1.1's configuration, in release 3.0's and in the three of release 4.0 (run records Release 1.1: the status copy change, Release 3.0 and Release 4.0). The survivor is the term ``~status_request_synced`` of ``u_regs.status_release`` stuck at 1. The ``+copies`` sequence and the first-read check of every command were tried on it, and it changes no output: the mirror is loaded only after a status acknowledge has fallen, so waiting for that fall before the load adds nothing, and the term is redundant in the change as built. Mutant 19 (the descriptor read enable) is caught in release 1.1 by the idle-read check, and no longer by chance timing.

Checks of release 3.2
~~~~~~~~~~~~~~~~~~~~~

Release 3.2 adds checks on top of the locked testbench and its two patches, as release 2.1's patch was added to release 1.1's. ``bench/hj_slice_tb.patch`` calls them at the end of four tests in runs that carry ``+checks``, and ``bench/hj_checks_apb.svh`` and ``bench/hj_checks_table.svh`` hold them. The patch applies unchanged to the locked file and to both patched copies, so each configuration builds its testbench from its own copy, release 1.0's in ``build/hj_slice_bench/src``. The runs ``test=chains,seed=1``, ``test=overflow,seed=2``, ``test=registers,seed=4`` and ``test=apb_reset,seed=7`` carry ``+checks`` in all five configurations. Release 1.0's registers run also carries ``+busy_at_acknowledge``, which leaves out the first-read sweep (check 2 below): release 1.0 lets CMD_BUSY fall at the core's acknowledge (interface document, section Registers), and the sweep reads STATE 2 after RELINK there, as that section says it would. Every other check passes on release 1.0, on the grade's base and on the three shipped releases. In the derivative's configuration the four runs grow from 48, 37, 23 and 75 us of simulated time to 82, 91, 64 and 86 us, and the twelve runs took 20.4 s of wall time together in the release run's bench check (run record Release 3.2).

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 18

   * - Check
     - Run
     - Expected outcome (interface document, section)
     - Survivors caught
   * - 1. Address decode
     - registers
     - Each of the 200 addresses one bit of ``apb_paddr[11:2]`` away from a listed register or mask word is read and written, with ``apb_paddr[1:0]`` and ``apb_pstrb`` varied. Unlisted words give PSLVERR, read 0 and change nothing; writes there carry a legal command code, so that one decoded as COMMAND would start a command. Listed neighbours act as that register (Registers).
     - seed 1 ``hj_regs.v:143``, seed 8 ``hj_regs.v:144``
   * - 2. First reads after 72 commands
     - registers
     - 36 RELINKs whose passes grow by one cycle each and 36 CLEARs after varying delays, so that the commands end at every phase of ``pclk`` and of the copy cycle. The first STATUS and counter reads after CMD_BUSY falls equal the model exactly (Registers).
     - none
   * - 3. ``presetn`` inside a pass
     - apb_reset
     - A table of 2,000 entries and RELINK, with ``presetn`` at its minimum length 20, 150 and 280 ``pclk`` cycles into the pass. CMD_BUSY reads 1, a command and a mask write give PSLVERR and change nothing, and CMD_BUSY falls only after the pass (Cases where requests meet).
     - seed 3 ``hj_sync.v:13``, seed 4 ``hj_regs.v:116``
   * - 4. Overflow chain past 128
     - overflow
     - One bucket's chain of 140 late inserts, then over the whole store of 256, a spill, a pass started by a probe, 135 more late inserts and RELINK, with probes of the head, of entries 126 to 131 and of the tail after each step, and OCCUPANCY read (Table contents and record order).
     - seed 3 ``hj_desc.v:99``
   * - 5. Spill behind a late insert
     - overflow
     - Six rounds with the spill in the next cycle or one cycle later, the bucket's newest main entry at build 5, 37, 80, 150, 180 or 230 after CLEAR, and every key of the bucket probed (Cases where requests meet).
     - seed 4 ``hj_desc.v:102``
   * - 6. Builds back to back
     - chains
     - 305 build tuples into blocks of 9 to 41 entries are accepted in consecutive cycles: late inserts, the spill and appends in BUILD (Throughput and latency).
     - seed 4 ``hj_probe.v:109``
   * - 7. CLEAR behind held beats
     - chains
     - With the output held, beats waiting and records queued behind them, a CLEAR does not complete and the counters do not clear until every record has left. Afterwards the counters count only what came after the CLEAR (Cases where requests meet).
     - none
   * - 8. CLEAR right after ``rst_n``
     - chains
     - ``rst_n`` with the core idle, in a pass started by a probe and in a CLEAR's sweep, then a CLEAR as soon as CORE_RESET reads 0: ``s_tuple_tready`` stays low for 256 cycles after ``rst_n`` rises, and the table is empty and usable (Throughput and latency).
     - seed 6 ``hj_ctrl.v:130``, seed 9 ``hj_ctrl.v:131``

Check 7 also reads PROBE_COUNT while the output is held, and that read fails on the design as it is: a probe accepted while the pipeline is held is counted only once it leaves the hash stage, so PROBE_COUNT reads 7 where 8 probes were accepted, 400 cycles after the last (interface document, section Registers). The read stays in as a listed miss under ``+counts_at_port``, outside sign-off's runs, which it would fail. ``make bench-misses``, in CI, runs it and passes while it fails with that message, and the pending row ``probe_count_at_port`` names it.

Further mutant draws
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check was run with seeds 1 to 10 on releases 1.1, 2.1 and 3.0 (``make mutant-draws``, each draw in its own folder), before and after the checks above. The three configurations read the same RTL and the same testbench (release 2.1's runs at 0.833 ns), and every draw gave the same figures and survivors in all three (``runs/mutant_draws_before.csv`` and ``runs/mutant_draws_after.csv``, run record Release 3.2).

===== ================= =================
Seed  Before, all; ctrl After, all; ctrl
===== ================= =================
1     29, 20            30, 20
2     30, 20            30, 20
3     29, 19            30, 20
4     28, 18            30, 19
5     29, 20            29, 20
6     28, 19            29, 19
7     30, 20            30, 20
8     29, 19            30, 19
9     30, 19            30, 20
10    28, 19            28, 19
Total 290, 193          296, 196
===== ================= =================

Each figure counts the caught mutants of the 30 drawn over all modules and of the 20 drawn in control logic. The draws had 17 survivors, and the checks catch nine of them. The other eight are these:

- ``hj_regs.v:221``, ``~status_request_synced`` stuck at 1 (seed 8, control): the survivor of seed 0, which changes no output, as given above.
- ``hj_regs.v:287``, the core's snapshot taken with the status acknowledge inverted (seed 4, control): the snapshot is taken one ``clk`` cycle earlier in the copy cycle, still after the command's end, so every copy is one ``clk`` cycle older and every first read after a command still shows its outcome. No outcome of the interface document changes. The equivalence checker finds ``apb_prdata`` different 670 frames after the reset, so the mutant does change an output, within the document's bounds.
- ``hj_regs.v:221``, ``status_release`` stuck at 1 (seed 6): CMD_BUSY falls at the first copy after the command's acknowledge, without waiting for the status acknowledge to fall. That copy was taken at most three ``pclk`` edges before it, after the command ended, so the first reads still show the outcome and CMD_BUSY only falls sooner, which the document allows. Check 2 passes on it.
- ``hj_desc.v:188``, ``sweep_row[5]`` inverted (seed 5): the sweep writes the 128 descriptor rows in another order (32, 1, 34, 3 and so on), each once and ending in the same cycle, and nothing reads the descriptors during a sweep. Only the write addresses at the register files' pins differ.
- ``hj_append.v:122``, ``slot[2]`` stuck at 1 in one slot's compare of the pointer staging row (seed 10): a write of slot j also lands in slot j + 4, which its own write overwrites before the row is written whole. Only pointer words of slots that hold no entry differ, and no walk reads them.
- ``hj_egress.v:90`` (seed 6, control) and ``hj_pack.v:238`` (seed 10): the drain before CLEAR leaves out the output's skid register or the match queue. A beat in either always goes with ``m_match_tvalid`` high, which the drain does count, so the drain never differs.
- ``hj_ctrl.v:234``, PROBE_COUNT's bit 24 stuck at 0 in its increment (seed 10, control): it acts only after 16,777,216 probes, which no run within the testbench's 40 s reaches.

For the sweep, the staging row, the two drain terms and both terms of ``status_release``, the equivalence checker compared the sources as built with the same sources with the mutation, both from the reset of ``rst_n`` and ``presetn`` with ``scan_en`` held at 0 (``make -f Makefile -f tools/proofs.mk proofs``, jobs in ``tools/proofs/``, mutations in ``tests/cases/mutant_proofs/``). The set-up proves an unchanged copy equal and finds the difference of a known mutant (``hj_regs.v:143``, at ``apb_pslverr``). With the macros compared at their pins, the sweep and staging mutants differ at the register files' write address and at the pointer macro's write data, as worked out above. With the descriptor register files read as memories, and for both ``status_release`` mutants and the two drain terms, the checker gave no answer within its budget (1,153 to 1,552 s). None is therefore proved, and the eight stay listed with the reasons above.

Speed grade of 1.2 GHz
----------------------

The 1.2 GHz grade is release 1.1 implemented again from synthesis at a core period of 0.833 ns at SS, 0.63 V, 100 C, and it is released as release 2.0. The period serves DIMMs of DDR5-9600, whose 9,600 MT/s divided by eight give 1.2 GHz. The RTL is that of release 1.1, the frozen sources with the status copy change, and the grade changes none of it. The function, clocks, resets, modes, ports and registers are therefore those of the interface document, and the freeze above still applies. The slice takes one tuple a cycle and leaves a probe's first record within 10 cycles, as before. The grade is pin-compatible with release 1.1 and takes its place in the chip.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The requirements state the tuple budget as 65% of the core period, and the match budget keeps the share of the period that it has in release 1.1. The uncertainties and the APB budget are not tied to the core period and stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Item
     - Release 1.1
     - 1.2 GHz grade
     - Derivation
   * - ``clk`` period in ``func``
     - 938 ps
     - 833 ps
     - One period of 1.2 GHz
   * - ``clk`` in ``shift``, ``pclk`` in ``func`` and ``shift``
     - 10 ns, 5.0 ns, 10 ns
     - 10 ns, 5.0 ns, 10 ns
     - Unchanged
   * - Uncertainty, setup and hold
     - 30 ps and 8 ps on ``clk``, 150 ps and 8 ps on ``pclk``
     - The same
     - Margins of the block, not shares of the period
   * - Any register path
     - 908 ps
     - 803 ps
     - The period less 30 ps
   * - Tuple port, in and out
     - 610 ps
     - 542 ps
     - 0.65 x 833 = 541.45 ps, rounded up
   * - Left inside the block behind the tuple pins
     - 298 ps
     - 261 ps
     - The period less the budget and 30 ps
   * - Match port, in and out
     - 420 ps
     - 373 ps
     - 420 x 833 / 938 = 373.0 ps, the share of 44.8%
   * - Left inside the block behind the match pins
     - 488 ps
     - 430 ps
     - The period less the budget and 30 ps
   * - APB port, in and out
     - 2.0 ns
     - 2.0 ns
     - Of the unchanged ``pclk`` period
   * - Wires between the clocks, and ``rst_n`` to its synchronizer
     - 938 ps
     - 833 ps
     - One core period
   * - Slew at every pin of the clock trees
     - No limit set, the trees built to 60 ps
     - 60 ps at SS, TT and FF
     - The tree builder's target made a limit
   * - Latency limit of 10 cycles
     - 9.38 ns
     - 8.33 ns
     - Ten core periods
   * - SRAM power added for the drop, 256x64, 256x32, 128x64
     - 2.0, 1.2, 1.8 mW
     - 2.25, 1.35, 2.03 mW
     - Scaled by 1.2/1.066, since an access costs the same energy
   * - Static drop, VDD and VSS
     - 2.23%, 2.44%
     - about 2.51%, 2.75%
     - Release 1.1's figures scaled by 1.2/1.066, against the specification's 3%
   * - Power at the workload, TT
     - 139.26 mW
     - about 12% more
     - Mostly in the macros, whose clock pins draw power on every edge

The worst path behind the tuple pins, ``s_tuple_tvalid`` into the enable of the ingress skid's clock gate (``u_ingress.u_skid_gate``), took 249.6 ps on release 1.1's layout at SS: 98.1 ps from the pin to the gate, 47.8 ps of setup at the gate, and 103.7 ps by which the clock at the register that the budget counts from lags the clock at the gate. At 542 ps the block keeps 261 ps, which holds that path with 11.4 ps to spare if it is no slower in the grade, whereas release 1.1's 610 ps would leave 193 ps, 56.6 ps short of it (design review row G1). The partitioner must therefore close its side 68 ps faster than for release 1.1, and the integration notes state 542 ps and 373 ps as the chip's requirements.

The bound on the wires between the clocks and the bound on ``rst_n`` follow the core period in the constraints. Neither is among the locked limits, because a locked limit on maximum delays would also cap the 5 ns bound on ``presetn``. The grade's configuration gives the crossings' bound in its function mode (``CROSSING_BOUND_PS``), and its run record quotes the bound that sign-off read.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is built by the released flow scripts, in releases 2.0 and 2.1 from the patched copy of the sources that ``make eco-source`` writes, and from release 4.0 from the shipped sources (``make shipped-source``). Its settings are in ``flow/grade_1200.mk``, and the other settings are those of ``flow/config.mk``.

The die (217.89 x 156.87 um), the core (213.57 x 152.55 um), the macro places and orientations and the placement blockages are those of release 1.1, made by the same floorplan scripts with the grade's settings. The pins are copied shape for shape from the released floorplan (``PIN_SOURCE_DEF``), whose pins the status copy change kept, because the pin placer would place them differently for a new netlist.

The floorplan also keeps M5 off a 0.2 um strip inside the pin edge of each descriptor register file (``REGFILE_PIN_KEEPOUT``), ending 30 nm short of the pins. Without it the router reached those pins over the macro and broke the spacing to the files' M4 supply stripes, which end 48 nm inside the pin edge. The ECO stage routes a net that it leaves in violation again ahead of all others, for up to two rounds (``ECO_ROUTE_ROUNDS``), which cleared the one violation that the grade's route left (run record First placement of the 1.2 GHz grade).

The clock trees are built to release 1.1's skew target, with a non-default rule of double spacing on the upper half of each tree's levels, the trunks (``CTS_NDR = half``). The tree builder reads the grade's limit on the clock slew below and aims its leaves at 54 ps, where release 1.1's aim at 60 ps, so release 2.0's ``clk`` tree had seven or eight levels against four to six and about 46 ps more insertion at SS by the project's clock tree check (run record Clock tree of the 1.2 GHz grade). Release 2.1's base has 13.8 ps more than release 1.1 by that check (245.0 against 231.2 ps at the flops) and 9.0 ps more by sign-off (224.2 against 215.2 ps). The rule has widths for M1 to M7 only, so sign-off reads the grade's layout through the seven-metal technology LEF that the flow uses, which the configuration lists under [platform]. Releases 1.0 and 1.1 keep the default rule, because their sign-off reads the DEF against the kit's nine-metal LEF, which refuses such a rule. A first layout of the grade with the rule was read by sign-off in this way, and its timing checks passed (run record Clock rule of the 1.2 GHz grade). Sign-off's routing check holds the nets of the rule to the LEF's default spacing only ("nets with a non-default rule were held to the LEF's spacing, not to that rule's"), so the double spacing of the trunks, in the grade and in the compact derivative, is the router's and no check confirms it.

The constraints of the grade limit the slew on every clock path to 60 ps (``set_max_transition -clock_path``, from ``CLOCK_PATH_SLEW_PS``) in both modes. The project's clock tree check then judges each pin of both trees, buffers, gates and clock pins, at SS, TT and FF, and fails where one is over. Releases 1.0, 1.1 and 3.0 set no such limit, so on their trees the check reads the slew at every pin but judges none (release 3.0's worst pin reads 59.0 ps at SS, run record Release 3.0). The worst pin of the grade's trees reads 57.5 ps at SS, 39.8 ps at TT and 31.1 ps at FF in release 2.0 (run record Release 2.0: the 1.2 GHz grade), and 56.0, 39.8 and 33.1 ps in release 2.1's base, 4.0 ps under the limit at SS (run record Release 2.1).

The grid is that of section Power. M5 and M6 straps may be added only where the grade's drop map needs them, M7 stays within 30% of its tracks, and the feed points stay on M7 at the same 40 um pitch. The grade adds none, M7 takes 24.9% of its tracks, and sign-off reads a drop of 2.51% on VDD and 2.67% on VSS (run record Static drop of the 1.2 GHz grade).

Flops and the clock trees are LVT. SLVT is used only where setup needs it, at most 32% of instances. Release 2.0 used 1.2% (221 cells), and release 2.1's base uses 1.5% (282 of 18,202 cells).

The grade's netlist closed setup at 0.833 ns with positive slack at every stage, at SS: +65.8 ps after placement (ideal clocks), +12.7 ps after the clock trees, +12.8 ps after repair at global route and +20.9 ps on the final database in sign-off (run record First placement of the 1.2 GHz grade).

Building and signing off the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1200 <stage>`` builds a stage of the grade in build/hj_slice_1200/, for example ``make GRADE=1200 final``, and ``make GRADE=1200 views`` writes its views into build/hj_slice_1200/views/. The grade reads three things from release 1.1's build, which ``make signoff`` makes: the patched sources, the released floorplan whose pins it copies, and release 1.1's final layout, which sign-off compares it with.

The sign-off configuration of the grade is ``signoff/hj_slice_1200.toml``, which the record of sign-off lists as ``hj_slice_1200``. It includes the grade's locked limits (``signoff/hj_slice_1200.limits.toml``) and the feed points of release 1.1, gives each mode the grade's figures for the constraints, and reads the layout through the seven-metal technology LEF. Its [frozen] table keeps the ports, pins, pin order and outline of release 1.1's final layout, and the locked goals hold the die width and height at 217.89 um and 156.87 um. A project check compares the grade's LEF abstract with release 1.1's, outline, pin names and order and every pin shape, the supply pins included. The grade is released on SIGNOFF PASS of its configuration.

The configuration runs the twelve bench runs of release 1.1's configuration at the grade's rate, since sign-off gives the period of the first clock (0.833 ns) to each run, which the bench applies as 0.834 ns. The run ``test=random,seed=13,clk_ns=4.73,copies`` keeps its slow core clock, because it tests the ratio of the clocks. The function checks of the grade passed: lock, design, bench (16 of 16), coverage and mutants. The mutants gave 29 of 30 and 20 of 20, and the survivor is that of release 1.1, the term ``~status_request_synced`` of ``u_regs.status_release`` stuck at 1.

Spare cells and a metal-only change (release 2.1)
-------------------------------------------------

The 1.2 GHz grade is the layout that goes to masks for the DDR5-9600 board. A change of function found after its masks are made should cost only the masks of the lower metals, so from release 2.1 the grade's base layout carries spare cells, and the first change, a saturating DROP_COUNT, is made on it as a metal-only change: every base layer and M5 to M7 with their vias stay as they are.

Spare groups
~~~~~~~~~~~~

A spare group is one fixed set of 14 LVT cells and a tie cell. Every input of the 14 cells, the flop's clock, scan enable and scan input included, is tied low through the group's ``TIELOx1``, and every output is open.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Cell
     - Count
     - Use in a change
   * - ``INVx2``
     - 2
     - Polarity, and a delay of a few ps for a hold fix
   * - ``BUFx4``
     - 1
     - Drive of a long new net, or a slew or hold fix
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - Two-input terms of any function
   * - ``NAND4xp25``, ``NOR4xp25``
     - 1 each
     - Wide detects, such as a counter's all-ones or zero
   * - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - Two-level terms; with each input given twice, a NOR2 or NAND2
   * - ``AO22x1``
     - 1
     - The form of the next-state gates of the counters and enables, so a term can be widened in place
   * - ``XOR2xp5``
     - 1
     - Compare and parity
   * - ``SDFHx1``
     - 1
     - A new state bit
   * - ``TIELOx1``
     - 1
     - Holds the group's inputs low

A group is 5.45 um wide in one row (1.47 um2). The gates are ``dont_touch``, so that repair neither sizes nor removes them. The flop is left free, because a ``dont_touch`` flop stops the tree builder, and it is no clock sink, since its clock is tied. Spare cells are not counted in the size check, which counts the synthesized netlist, and they draw leakage only.

The grade's flow places the groups in its placement stage, after the scan chains are stitched and before the last legalization and the clock trees (``flow/spares.tcl``, turned on by ``SPARE_GROUPS`` in ``flow/grade_1200.mk``; the default of 0 keeps releases 1.0 and 1.1 as they are). The groups serve every standard cell outside the macro channels: the band's control, descriptor, relinker and packer logic, the ingress corner, the register corner and the few cells that placement puts beside the macro rows. A first legalization gives the cells their places. The script then finds by query every stretch of a row that holds a group outside the macros, their 1 um halos, the channels of the facing pairs and the register files' pin keepout, and chooses among them. It first covers every cell within 18 um of a group and 33 um of two, 2 um inside the plan's reach of 20 and 35 um for the groups' own legalization, and every free place in the rows within 18.5 and 33.5 um, for the buffers that the trees and repair add later wherever there is room. It then adds groups up to 30 where the most logic stands per group. On the base the cover alone takes 31 groups, one more than the 30 aimed at (465 cells, 2.6% of the placed cells and 45.6 um2), which lie from 18.25 um of the farthest cell for the nearest group to 32.97 um for the second (run record Spare groups in the 1.2 GHz grade's base). The spares are fixed once legalized, and they are numbered ``spare_g00`` upwards from the south-west, their cells named ``spare_gNN_ROLE``.

Spare flops are in no chain, and their scan enables are tied low rather than on ``scan_en``, which would take 30 more loads on a net that already settles in about 1 ns at SS. The scan stitching, the floorplan and scan target check, the scan check and the ``scan_en`` report leave out the name pattern ``spare_*`` for that reason, and each still fails a functional flop whose scan enable is off ``scan_en``. The floorplan and scan target check holds the groups to this section: their count (27 to 33) and cells by group, no output of a spare that no change has taken driving a net, no tie reaching a functional pin, no spare under a macro, in a halo, a channel or the pin keepout, and the reach of 20 and 35 um from every functional cell outside the channels.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of function is written as a patch of the RTL and of the testbench in a folder of its own under ``eco/`` (``eco/drop_count/`` for release 2.1), applied by make to a copy of release 1.1's patched sources in the change's build folder. Release 1.1 and the base keep reading ``build/hj_slice_eco/src``, because every patch directly in ``eco/`` belongs to release 1.1. The patched RTL is synthesized at the grade's settings as sign-off's reference for equivalence.

The layout stage reads the base's final DEF and connects spare gates only. A new pin on an existing net gets a branch, a net that loses a pin is cut below M5, and the tie nets of the groups taken lose the pins of the gates taken. Every drawn wire is then held as special wiring in a scratch session, and only the new nets, the two tie nets and one branch for each new pin on an existing net are routed, on M2 to M4. A branch runs from the spare's pin to the last 0.09 um of the nearest M3 or M4 wire of its net, and the net's existing wires stay in the router's view as its own shapes. The routed wiring is spliced into the base's DEF. No cell is added, removed, moved or resized, every net outside the change keeps its wires, and M5, M6, M7 and V4, V5, V6 (the grid, the clock trunks, the macro-field routes and the feeds) keep every shape. The router's check of the change's region must find no violation that the same region of the base lacks.

A change that misses timing can be mended only with spare buffers and inverters within the same rules, since no cell may be added.

The change of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

DROP_COUNT saturates at 0xFFFF instead of wrapping, until ``rst_n`` or a CLEAR clears it (interface document, section Registers). DROP_ERROR, the other counters and every other behaviour are those of release 1.1. The RTL patch takes the increment of ``drop_count`` only while it is not all ones, and the testbench patch makes the model's DROP_COUNT saturate, checks DROP_COUNT and DROP_ERROR around the saturation point, after a CLEAR and after ``rst_n`` in the run ``test=capacity,seed=3,saturate,copies``, and measures and bounds the CMD_BUSY tail at the grade's rates.

The counter's flops are scan flops with only a QN output, so the layout holds the inverted count. In the base's netlist each bit's next state comes from one AND-OR gate (``AO32``) of the increment with the bit's sum and of a hold term with the bit's own value, where the hold term is the AND of no clear and no drop. The plan first assumed the increment folded into an adder's carry input, which would have needed only a gated increment of nine gates. Here the increment is left as it is: at all ones every sum bit is 0, so the hold term alone is widened, hold' = hold | (increment & all ones), and the count keeps its value. The widened term is put between the old hold gate and its 16 loads, so the existing hold net keeps its wiring and only the old gate's output is cut from it. The detect is built on QN from ten gates of the two groups nearest the counter, each group taking eight bits so that one net runs between them (run record Metal-only change of release 2.1):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Group
     - Gate
     - Function
   * - near
     - ``NOR4``
     - High while bits 3 to 0 are ones (QN[3:0] all low)
   * - near
     - ``NOR2`` x 2
     - High while bits 9 and 8, and bits 11 and 10, are ones
   * - near
     - ``NAND4``
     - Low while bits 11 to 8 and 3 to 0 are ones (one input given twice)
   * - far
     - ``NOR4``, ``NOR2`` x 2, ``NAND4``
     - The same for bits 7 to 4 and 15 to 12
   * - near
     - ``AOI22``
     - All ones: NOR of the two NAND4 outputs, each input given twice
   * - near
     - ``AO22``
     - hold' = (increment & all ones) | (hold & hold), onto the old hold net

The change's own configuration is ``signoff/hj_slice_1200_eco.toml``, recorded as ``hj_slice_1200_eco``. It includes the grade's locked limits, power settings and seven-metal LEF, takes the resynthesized patched RTL as ``files.synth``, and runs the grade's bench runs on the patched testbench. Its [frozen] table starts from the base's final DEF and keeps ports, pins, pin order, outline, the clock tree and the base layers, and holds M5, M6, M7, V4, V5 and V6 as layers; its goals hold the cells added, removed, moved and resized at 0 and the nets routed again at 30, the number of nets that the change touches (``build/hj_slice_1200_eco/layout/touched.tsv``).

Release 1.1's testbench, which is locked and which the base's configuration runs, measures how many ``pclk`` edges CMD_BUSY stays 1 after a command's end only at release 1.1's rates (``clk`` 0.928 to 0.948 ns). At the grade's rate (``clk`` 0.834 ns in the bench) it neither prints nor bounds that tail, which stands as ``cmd_busy_tail_1200`` on sign-off's pending list (run record Release 2.0: the 1.2 GHz grade). The change's testbench measures and bounds it at both rates, and ``FIGURE cmd_busy_tail_pclk`` reads 12, exactly the limit, at the grade's rate in release 2.1's configuration and at 0.938 ns in release 3.0's (run record Release 2.1, and sign-off's record of release 3.0's run). The count can be one edge pessimistic, so a pass is sound but leaves no margin.

Sign-off's mutant draws, the default and seeds 1 to 12, never put a mutant on the saturation term. Five hand-made mutants of it, the unpatched RTL among them, are each caught by the saturation run (``make change-mutants``, which CI runs, 5 of 5 in run record Release 2.1). The saturation run reads DROP_COUNT only while the slice is idle, not in the cycle in which it reaches 0xFFFF.

Compact derivative (release 3.0)
--------------------------------

Release 1.1's outline was derived at a starting utilization of 52%, so about half of its die holds neither macros nor cells: 14,466 um2 of macros and about 2,800 um2 of placed cells in 34,180 um2. Release 3.0 is a second implementation of release 2.1's function at release 1.1's 1.066 GHz targets on a smaller outline, so that the chip's 32 slices take less die. It keeps every macro, unit, port and target, and only its starting utilization follows from the outline. Releases 1.0, 1.1, 2.0 and 2.1 keep their outline and their 52% start, and their layouts rebuild unchanged.

The derivative is built by the same flow scripts with its own settings (``flow/grade_compact.mk``, ``make GRADE=compact``) in build/hj_slice_compact/. Its sources are the frozen RTL with release 1.1's status copy patch and release 2.1's DROP_COUNT patch, and from release 4.0 also the register reset patch, which ``make shipped-source`` applies to a copy in build/hj_slice_shipped/src/, synthesized afresh at 0.938 ns. The testbench is the frozen one with both bench patches, and it prints and bounds the CMD_BUSY tail at 0.938 ns.

Outline
~~~~~~~

The macro rows set the outline. The north row (chain store) and the south row (bucket store) are each 42 um tall, the band pairs under the north row 42 um with the 2 um of two halos above them, so the rows take 42 + 2 + 42 + 42 = 128 um of the core's height. The north row's four pairs with their 14 um channels are 190.2 um wide, and the floorplan script needs 2 um of core beside them. At an aspect of 1.4 and a margin of eight rows, every um of band under the middle row adds about 1.4 um of width, and the smallest outline that these rows allow has a core of 192.24 x 136.08 um (die 196.56 x 140.40 um, 27,597 um2) with a band of 8.1 um. A die of 29,000 um2 gives a core of 197.15 x 139.59 um and a band of 11.6 um.

Three outlines between those were built to GDS and judged at placement and global route (run record Floorplan study of the compact derivative). The plan's outline of 28,994 um2 closed with +61.6 ps of setup at SS. The floor closed timing with +24.1 ps, but the spare groups could not reach the cells in the strip under the north row beside the descriptor pairs (42.8 um against 20 um), and one V5 cut spacing violation stayed through both rounds of the last stage. No repair of either was tried, and no outline between the floor and the shipped one. The outline between them closed with +54.3 ps and no violation, and it is shipped on whole sites and rows at 1.4:1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Release 3.0
   * - Core, sites x rows
     - 3955 x 565
     - 3609 x 511
   * - Core, um
     - 213.57 x 152.55
     - 194.886 x 137.97
   * - Die, um
     - 217.89 x 156.87
     - 199.206 x 142.29
   * - Die area, um2
     - 34,180
     - 28,345 (17.1% less)
   * - Starting utilization, taps included
     - 52.5%
     - 63.5%

The floorplan check reads the starting utilization that it holds within 2 points from each level's settings (``START_UTILIZATION``): 52 for every earlier level and 63 for the derivative. With 52 it refuses the derivative's layout (``make GRADE=compact compact-util-fails``).

Regions
~~~~~~~

The macros stand in release 1.1's three rows and pairs, in the same order and orientations, with the same 14 um channels and 1 um halos, placed by the same queries. Each channel still carries the pins, key comparators, capture flops and hold buffers of its pair, which the data flow does not change, so the channels keep their width, and only the room around the rows shrinks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Release 1.1
     - Release 3.0
     - Contents
   * - Band under the middle row
     - 24.5 um
     - 9.9 um
     - relinker, descriptor pipeline, probe path west to east
   * - Beside each end of the north row
     - 11.7 um
     - 2.4 um
     - pin buffers of the chain store
   * - West column, at the middle row's west end
     - 30.0 um
     - 20.6 um
     - ingress, hash, append, and the register file and its crossings
   * - East column, at the middle row's east end
     - 29.7 um
     - 20.3 um
     - packer, match queue, egress
   * - West of the bucket store
     - 23.3 um
     - 4.7 um
     - a few rows, under the tap script's least row piece of 6 um

The register file, its crossings and its 508 ``pclk`` flops now stand in the west column and the western band, 42 um or more from their pins, which the 2.0 ns APB budget in a 5 ns period allows. On the shipped layout the 686 cells of ``u_regs`` lie between x = 2.3 and 69.3 um, 41% of them within 20 um of the west end between y = 40 and 80 um and 48% east of there in the band and at the foot of the middle row, and the APB ports keep more than 2.1 ns of slack on their 2.0 ns budget at SS. The band carries the same east-west buses on half its tracks, and the east-west nets may also use M6 over the middle row. Global routing of the shipped outline ends with no gcell over its capacity, its tightest gcell at the middle row's foot at 105% of what detailed routing can fill. The flow starts detailed routing all the same from a global route whose gcells stay over their adjusted capacity but under their raw tracks, as two outlines of the study did (one and three gcell edges, the floor among them). The congestion picture (``make congestion-image``) counts blocked tracks with used ones, so it reads 85 to 100% over the macros, and only the rows between them carry information (run record Floorplan study of the compact derivative).

Pins
~~~~

The pins keep the requirements' edges and release 1.1's order along each edge, and their positions follow the smaller outline (``PIN_ORDER_DEF``, the pin script's mode for a new outline). Each edge's group of pins keeps its layers, shapes and spacing and moves as one: the tuple pins (west) and the match pins (east) keep their height against the macro rows, mapped through the edges of the rows, the APB, ``pclk``, ``presetn`` and scan pins keep their distance from the west end, 3.18 to 24.40 um, and ``clk`` and ``rst_n`` go to the middle of the bucket store's channel nearest the core's middle. Only about 5 um of the south edge remain west of the bucket store, so for this level the APB and scan pins may stand anywhere west of ``clk`` and ``rst_n`` (``APB_PINS_WEST_OF = clock_pins``), under the western bucket macros too, and their wires run north on M5 over those macros. The floorplan check holds that rule and the pin order against release 1.1's final layout, and refuses a pin on the wrong edge and a pin out of release 1.1's order (``make compact-check-fails``).

Sign-off's [frozen] table keeps the ports and the pin order, each pin's edge and place along it, of release 1.1's final layout, and the project compares the derivative's LEF abstract with release 1.1's by each pin's edge and order, layer and shape (``make check-lef-compare-order``).

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The grid is release 1.1's strap scheme (section Power) with the feed pitch set again for the smaller core. At 40 um the core would hold 27 feed points against 35, each taking about 30% more current. The plan's 36 um gives 35 points (20 VDD, 15 VSS), straps 36/7 = 5.143 um apart and 27.7% of the M7 tracks by the track check. A pitch under about 34 um would take more than 30% of M7, and the straps cannot stand closer than pdngen's least M5 pitch of 4.858 um, a feed pitch of 34.006 um.

Sign-off read 2.55% and 2.63% on the plan's outline at 36 um and 2.75% and 2.67% on the shipped one, over the aim of 2.5% per rail, so the feed pitch is 34.02 um, just above that floor: 44 feed points (24 VDD, 20 VSS, the VSS lattice four rows high), straps 4.86 um apart, and 19.3%, 34.2% and 29.5% of the M5, M6 and M7 tracks. At this strap pitch the outer band strap of each feed row would overlap a core strap of the other net, so each feed row carries two band straps on each side (``FEED_ROW_STRAPS = 2``), where release 1.1's carries three; pdngen had left the third out at 36 um as well, without a warning. Sign-off reads 1.98% on VDD and 2.21% on VSS (run record Grid and drop of the compact derivative):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Feed points
     - M7 share
     - VDD
     - VSS
   * - Release 1.1, 40 um
     - 35
     - 24.9%
     - 2.23%
     - 2.44%
   * - Plan's outline, 36 um
     - 35
     - 27.7%
     - 2.55%
     - 2.63%
   * - Shipped outline, 36 um
     - 35
     - 27.7%
     - 2.75%
     - 2.67%
   * - Shipped outline, 34.02 um
     - 44
     - 29.5%
     - 1.98%
     - 2.21%

The derivative's drop therefore needs the chip to feed 44 points where release 1.1 needs 35, and its grid stays 0.5 point under the limit of 30% of the M7 tracks.

Before routing, the drop can be read on a placed layout (``make GRADE=compact report-grid-drop``). On release 1.1 that reading is 1.13 to 1.21 times sign-off's routed figure, and 1.65 times in the north-west corner, where placement had crowded buffers that the later stages spread, so it ranks layouts but does not stand in for sign-off's figure (run record Grid and drop of the compact derivative).

Spares and clock trees
~~~~~~~~~~~~~~~~~~~~~~

The derivative carries spare groups chosen by the same script and held by the same rules as release 2.1's (section Spare groups), 30 of them where release 2.1's base has 31. On this outline legalization pushed groups a row over the edge of a macro channel, since a row that straddles a pair's top edge runs through the channel's top 0.15 um. For this level the groups are fixed at their places before legalization, and their places keep off the tap cells (``SPARE_FIX_PLACES = 1``), so the other cells make room for them. The groups then reach every cell within 18.3 um and 30.6 um for the nearest and second group on the placed layout, and within 18.20 um and 30.64 um on the final layout (floorplan check of the release run).

The clock trees are built as release 2.1's base builds them, with the trunks under the non-default rule (``CTS_NDR = half``), and sign-off reads the layout through the seven-metal LEF. The constraints set no clock path slew limit, as release 1.1's do not. By the project's clock tree check, on the flow's extraction, the ``clk`` tree reaches its flops at SS at 248.7 ps on average with 18.6 ps of skew, against release 1.1's 231.2 ps and 21.8 ps, and its worst pin slew is 59.0 ps at SS, 45.0 ps at TT and 41.4 ps at FF (release 1.1: 59.4, 50.7 and 47.5 ps), read at every pin and corner. Sign-off reads a mean arrival of 226.9 ps with 17.6 ps of skew at SS, against release 1.1's 215.2 ps and 19.8 ps.

Building and signing off the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=compact <stage>`` builds a stage in build/hj_slice_compact/, for example ``make GRADE=compact final``. The floorplan reads release 1.1's final layout for the pin order, so ``make signoff`` starts the derivative's flow once release 1.1's layout exists, and its sign-off once the change's sign-off has ended, so that no more than three sign-off runs overlap.

The configuration is ``signoff/hj_slice_compact.toml``, recorded as ``hj_slice_compact``. It includes the derivative's locked limits (release 1.1's, with the die at most 29,000 um2) and its own feed points (``signoff/hj_slice_compact.power.toml``, written by ``make GRADE=compact power-sources``), gives each mode release 1.1's figures for the constraints, and reads the layout through the seven-metal LEF. It runs the twelve bench runs of release 2.1's configuration at 0.938 ns.

Register file across resets (release 4.0)
-----------------------------------------

Release 4.0 changes the register file as section Commands gives, and ships three layouts built from synthesis with the change. The change stands as ``eco/register_reset/hj_regs.patch`` on release 1.1's register file, and ``make shipped-source`` writes the frozen sources with the status copy, DROP_COUNT and register reset changes and the testbench with every check into build/hj_slice_shipped/src/, which the three layouts read.

Checks of release 4.0
~~~~~~~~~~~~~~~~~~~~~

``eco/register_reset/hj_checks_reset.svh`` holds the checks, and ``eco/register_reset/hj_slice_tb.patch`` calls them at the end of ``test=apb_reset`` in runs that carry ``+reset_checks``, which the three configurations of release 4.0 run. Both checks fail on the sources without the change and pass with it.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Expected outcome (interface document, section)
     - Without the change
   * - Writes around ``presetn``
     - ``presetn`` at its minimum length falls at four phases of the ``pclk`` cycle, and a MASK write with one strobe has its setup phase sampled on each of the edges 1 to 8 after it falls, behind an OCCUPANCY read where one fits; COMMAND writes likewise on edges 1 to 4. A write that completes with PSLVERR leaves the mask unchanged and starts no command, and one that completes without it has written its byte (Registers; Resets).
     - The write set up on edge 3 writes its byte and completes with PSLVERR, at every phase
   * - ``rst_n`` after ``presetn`` in a pass
     - 1,500 entries and RELINK, ``presetn`` at its minimum length 50 ns later, STATUS read 160 ns after it rises (CMD_BUSY 1, STATE 2), then ``rst_n``. CMD_ABORTED reads 1 once CMD_BUSY and CORE_RESET clear. ``rst_n`` 100 ``pclk`` cycles after a RELINK's end, with and without ``presetn`` during it, leaves CMD_ABORTED 0 (Cases where requests meet).
     - STATUS reads 00000000 after the abandoned pass

The run ``test=overflow,seed=2,checks,overflow_probe_cycles`` measures probes behind an overflow chain: with MASKi = 1 << i, two build tuples of bucket 77, RELINK and then late inserts of that bucket, 40 probes of a key in the block, each with one match, are accepted over 40 cycles behind a chain of one entry and over 108 behind a chain of three. The interface document's limit is one cycle for a probe with at most two matches, so the run fails and stays in as the listed miss ``probe_cycles_overflow_chain`` beside ``probe_count_at_port`` (``make bench-misses``, in CI).

Layouts of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

The change reaches every shipped layout, so each is built again from synthesis rather than changed on its routed database. The 1.066 GHz layout in the planned outline (``make GRADE=1066``, ``flow/grade_1066.mk``) takes release 1.1's period, budgets, outline, pins and macro places with the 1.2 GHz grade's flow settings: double spacing on the clock trunks, the M5 keepout at the register files' pins, and spare groups (30 as the count to reach after the cover, which took 31), fixed at their places before legalization as on the compact derivative, since legalization pushed two groups into macro channels on this netlist. The 1.2 GHz grade and the compact derivative keep their settings and read the shipped sources. The DROP_COUNT change is now in the sources of all three, so release 2.1's metal-only change is not made again.

Release 1.0 and release 1.1 are still built and signed off: release 1.0's floorplan gives the pins of the two layouts in the planned outline, and release 1.1's final layout is the reference of every layout's frozen pins and of the abstracts.

