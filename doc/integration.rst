Integration notes
=================

``hj_slice`` is delivered to the chip as a hard block, routed on the seven-metal ASAP7 stack (M1 to M7, with no shape on V7, M8, V8, M9 or V9). It holds 24 SRAM macros and 4,277 scan flops, and every release is closed at SS, 0.63 V, 100 C. The accelerator places 32 copies, one per partition. What the block does at its ports and registers is specified in the interface document, and these notes give what the chip needs to place, connect, time, power and test it.

Three layouts of the block are shipped, those of release 4.0, and section Release 4.0 gives their figures: the 1.066 GHz layout (0.938 ns) in the planned outline, the 1.2 GHz grade (0.833 ns) in the same outline and pins, and the compact derivative at 0.938 ns on a die 17.1% smaller. All three are built from synthesis with one function, which carries the status copy change of release 1.1, the saturating DROP_COUNT of release 2.1 and the register file's rules across resets of release 4.0. The table below and the sections after it, up to the 1.2 GHz grade, describe release 1.1, which the 1.066 GHz layout replaces with the same outline, pins, budgets, clocks and resets. They give release 1.1's figures from sign-off of its configuration in the release run of release 3.1 (run record Release 3.1), and they name any other run that they cite. The later sections give what differs for the 1.2 GHz grade, first as release 2.0 built it and then for release 2.1's layout, for release 3.0, and for release 4.0. Three limits of the specification are missed in every release, and they are listed under Known misses.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 217.89 x 156.87 um (34,180 um2), origin at its lower-left corner
   * - Core
     - 213.57 x 152.55 um, 2.16 um (eight rows) inside each edge of the die
   * - Macros
     - eighteen 256x64, two 256x32 and four 128x64 register files, 14,466 um2
   * - Cells
     - 17,487 placed, 4,277 of them flops (release 1.0's 17,471 and the 16 cells of the change)
   * - Utilization after routing
     - 53.6%
   * - Clocks
     - ``clk`` at 0.938 ns and ``pclk`` at 5.0 ns in function mode, both at 10 ns in shift mode
   * - Worst setup slack, function mode, SS
     - +48.4 ps (tuple port)
   * - Worst hold slack, FF
     - +12.5 ps (a scan connection in the ingress)
   * - Power at the workload, TT
     - 139.26 mW, of which the macros draw 129.23 mW
   * - Static drop, worst rail, TT
     - 2.44% (17.1 mV, VSS)

Changes in release 1.1
----------------------

Release 1.1 changes one register rule. In release 1.0 CMD_BUSY fell when the core acknowledged a command, and STATUS, OCCUPANCY and the counters could still show the state from before the command's end for up to 24 ``pclk`` cycles, so a driver that polled CMD_BUSY and then read STATUS could see STATE 2 (RELINKING) and the old PASS_COUNT after RELINK. From release 1.1 CMD_BUSY reads 1 until those copies hold the state taken after the command ended, and falls within 12 ``pclk`` cycles after ``s_tuple_tready`` rises at the end of the command (interface document, section Registers). Commands and mask writes are refused while CMD_BUSY reads 1, as before. A reset of either domain during the command or the wait still lets CMD_BUSY fall without a fresh copy, as the interface document's table of cases gives.

The change was made on release 1.0's routed database: two scan flops and fourteen gates were put into the fill beside the register file, 28 nets were routed again, and no other cell moved. The outline, the pins, their order and their shapes are unchanged, so the LEF abstract's pins, the port budgets and the integration SDC are those of release 1.0. The views are rebuilt from the changed database. The two new flops lengthen scan chain 15 from 253 to 255 flops.

Outline and pins
----------------

The outline has been fixed since RTL freeze (plan, section Floorplan), so a later change of the logic moves the utilization and not the die. The long edges face north and south. The tuple input is on the west edge, the match output on the east edge, and the clocks, resets, APB and scan ports on the south edge. The north edge has no pins. Coordinates are given in the block's frame, orientation N, from the final DEF of the run.

Every signal pin is a rectangle of 0.024 x 0.084 um that touches the die edge, on M4 on the west and east edges and on M5 on the south edge. Adjacent pins stand at least 0.096 um apart. The supply pins are the M7 straps described under Power.

.. list-table::
   :header-rows: 1
   :widths: 14 36 7 8 7 28

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Position along the edge
   * - Tuple input
     - ``s_tuple_tvalid``, ``s_tuple_tready``, ``s_tuple_tdata[63:0]``, ``s_tuple_tuser``
     - 67
     - west
     - M4
     - y from 53.100 to 89.388 um
   * - Match output
     - ``m_match_tvalid``, ``m_match_tready``, ``m_match_tdata[255:0]``, ``m_match_tkeep[31:0]``, ``m_match_tlast``
     - 291
     - east
     - M4
     - y from 38.508 to 75.180 um
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south
     - M5
     - x 91.980 um (``clk``) and 99.852 um (``rst_n``), in the bucket-store channel under the root of the clock tree
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 90
     - south
     - M5
     - x from 3.180 to 24.396 um, with ``pclk`` at 15.468 um and ``presetn`` at 18.156 um
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - south
     - M5
     - among the APB pins, with ``scan_in`` from 3.660 to 5.100 um, ``scan_en`` at 15.372 um and ``scan_out`` from 16.620 to 18.060 um
   * - Supplies
     - ``VDD``, ``VSS``
     - 2
     - over the core
     - M7
     - vertical straps, see Power

The block uses every layer from M1 to M7 over the whole die, so the chip cannot route across it. Its LEF blocks each layer everywhere but at the pins.

Port timing
-----------

Every output is driven straight from a flip-flop, and every input is captured at its edge of the block. The tuple and match handshakes also reach the enables of the clock gates of their skid buffers, which is where the tuple port's worst path ends. The budgets are those of the specification. They count from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on each output. A weaker driver or a larger load moves the block's port paths, so the chip times them with the Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 20 34

   * - Interface
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Left inside the block
   * - Tuple input
     - ``clk``
     - 610 ps, 0
     - 610 ps, 0 (``s_tuple_tready``)
     - about 300 ps
   * - Match output
     - ``clk``
     - 420 ps, 0 (``m_match_tready``)
     - 420 ps, 0
     - about 490 ps
   * - APB
     - ``pclk``
     - 2.0 ns, 0
     - 2.0 ns, 0
     - about 2.85 ns
   * - Scan
     - by chain
     - 2.0 ns in shift mode, none in function mode
     - 2.0 ns in shift mode, none in function mode
     - about 7.9 ns

The tuple budget assumes that the partitioner launches ``s_tuple_tvalid``, ``s_tuple_tdata`` and ``s_tuple_tuser`` from registers on the same clock, so that they reach the block's pins within 610 ps of the mean clock arrival at the block's registers, clock skew between the two included. It also assumes that the partitioner's crossbar takes ``s_tuple_tready`` unregistered across the die to its registers within 610 ps of that edge as well. The tuple input is the tightest path of the block at +48.4 ps, so the partitioner must keep within 610 ps.

The match budget assumes that the consumer drives ``m_match_tready`` to the east pin within 420 ps of the mean arrival, and that it captures ``m_match_tvalid``, ``m_match_tdata``, ``m_match_tkeep`` and ``m_match_tlast`` with at most 420 ps from the pins to its registers. ``m_match_tready`` enables only the output register and its skid buffer, so the consumer can derive it from its logic within that budget. The APB budget leaves 2.0 ns of the 5.0 ns period to the APB interconnect on each side.

The mean arrival follows the clock pin by the insertion delay of the block's tree (see Clocks). With sign-off's mean arrival at SS (215.2 ps), an input that meets 610 ps therefore reaches the pin no later than 825 ps after the edge at the ``clk`` pin. The Liberty models include the insertion delay. The integration SDC of each mode notes in comments the mean arrival after a sharp edge at each clock pin, taken from the views' own timing without the driving buffer: 190.8, 144.2 and 118.0 ps at SS, TT and FF for ``clk`` and 87.2, 66.4 and 54.6 ps for ``pclk`` in release 1.1. Sign-off drives each clock pin through the ``BUFx4_ASAP7_75t_L`` of the port budgets, so its arrivals in section Clocks are later.

Margins at the boundary
~~~~~~~~~~~~~~~~~~~~~~~

Hold at the port registers is checked against a minimum delay of 0 on each port. An input hold slack of 20.9 ps means that the input may change up to 20.9 ps before the block's mean clock arrival, with the 8 ps hold uncertainty still kept. An output hold slack of 41.4 ps means that the output stays unchanged for 41.4 ps beyond the mean arrival plus 8 ps, which covers the hold time of the chip's capturing register together with its clock lateness against the block's. The worst port of each group in release 1.1, by sign-off with the block's extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Ports
     - Setup slack, SS
     - Hold slack, FF
   * - Tuple inputs
     - +48.4 ps (``s_tuple_tvalid``)
     - +20.9 ps (``s_tuple_tdata[25]``)
   * - ``s_tuple_tready``
     - +156.7 ps
     - +51.5 ps
   * - ``m_match_tready``
     - +171.1 ps
     - +20.2 ps
   * - Match outputs
     - +227.8 ps (``m_match_tvalid``)
     - +41.4 ps (``m_match_tdata[242]``)
   * - APB inputs
     - +2,209.0 ps (``apb_paddr[5]``)
     - +13.1 ps (``apb_pwdata[4]``)
   * - APB outputs
     - +2,660.1 ps (``apb_prdata[6]``)
     - +42.3 ps (``apb_prdata[5]``)
   * - ``scan_in``, shift mode
     - +7,725.0 ps (``scan_in[15]``)
     - +14.3 ps (``scan_in[14]``)
   * - ``scan_out``, shift mode
     - +7,698.3 ps (``scan_out[14]``)
     - +55.5 ps (``scan_out[0]``)

The scan ports are timed in shift mode and the others in function mode, whose hold figures shift mode repeats. Paths that touch a macro are estimates, since the macros have typical timing views only.

Match port
----------

The records and beats are specified in the interface document, section Match records and beats, and the latency and cycle counts in section Throughput and latency. For the chip they mean the following:

- The consumer must accept a null beat (``m_match_tkeep`` all zero, ``m_match_tdata`` zero, ``m_match_tlast`` high) and take its ``m_match_tlast``. It closes a probe when nothing is left to send in the probe's last compare result and an earlier beat of the probe has already left. An interconnect or width converter between the block and the consumer must pass such beats, since dropping them loses the end of the probe. Records must be counted by ``m_match_tkeep``, as MATCH_COUNT does, not by beats.
- The partitioner's reorder window of 10 cycles covers every probe that starts no pass and whose first match lies among the first 24 entries of its block, whatever the length of the block (10 cycles at most in the run ``test=chains``, 8 on the workload). A first match further into a block comes later, which is the first miss below. Probes leave in the order of acceptance, so the records of later probes wait behind a late one.
- The block takes one tuple a cycle while blocks hold at most eight entries, overflow chains at most one, and probes at most two matches. Longer blocks and more matches lower ``s_tuple_tready`` for the extra cycles, and blocks of more than eight entries do so even with two matches or fewer, which is the second miss below.
- A probe that finds build tuples appended since the last pass runs a pass of up to about 2,600 cycles first. Software avoids it by writing RELINK after the build (see Bring-up).
- The consumer may hold ``m_match_tready`` low for any number of cycles. The match queue then fills (14 records, CONFIG.MATCH_QUEUE_DEPTH) and ``s_tuple_tready`` falls, and nothing is lost. A CLEAR waits until all records have left, so the consumer must keep draining while software clears the table.

Clocks
------

``clk`` and ``pclk`` are asynchronous. Every crossing between them is a synchronized handshake inside the block, so the chip needs no phase or frequency relation between them. The age of the status copies given in the interface document, section Registers, holds at the function-mode rates. In shift mode both clocks come from the tester at 100 MHz. The block has no clock multiplexer, so the chip selects the tester clocks onto ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 24 16

   * - Clock
     - Period, function and shift
     - Uncertainty, setup and hold
     - Sinks
     - Mean arrival after the pin by sign-off, SS, TT, FF
     - Port registers from the mean by sign-off, SS
   * - ``clk``
     - 0.938 ns, 10 ns
     - 30 ps, 8 ps
     - 3,769 flops and 28 macro clock pins
     - 215.2, 159.0, 127.4 ps
     - within 7.4 ps
   * - ``pclk``
     - 5.0 ns, 10 ns
     - 150 ps, 8 ps
     - 508 flops
     - 107.7, 79.2, 63.3 ps
     - within 3.7 ps

Sign-off reads a clock skew at SS of 19.8 ps on ``clk`` and 5.6 ps on ``pclk``, and the largest clock slew at TT is 33.0 ps against the limit of 60 ps. The project's clock tree check, on the flow's extraction, reads a mean arrival at SS of 231.2 ps with 21.8 ps of skew at the ``clk`` flops and 117.3 ps with 8.9 ps at the ``pclk`` flops. The later sections compare the trees of the other releases by both. The uncertainties are margins of the block and must cover the jitter of the chip's clocks at the block's pins.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and asynchronous to their clocks, and each passes a two-flop synchronizer in its own domain before it acts synchronously. The chip may assert and release either one at any time and in either order, and a reset of one domain leaves the other running. The lengths below are those of the interface document, section Resets, which also gives what each reset does. They count cycles of running clocks, so both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 44

   * - Reset
     - Domain
     - Minimum length
     - Wire from the pin
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles
     - one ``clk`` period (938 ps) to the first synchronizer stage, 880 ps of it spare at SS
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles and 4 ``clk`` cycles
     - one ``pclk`` period (5.0 ns), 4,956 ps of it spare at SS

No hold check applies to either reset. After ``rst_n`` rises the core sweeps its descriptors for 128 cycles and keeps ``s_tuple_tready`` low until software has cleared the table. After ``presetn`` rises ``apb_pready`` goes high within three ``pclk`` cycles.

Bring-up
--------

#. Release ``presetn`` and ``rst_n``, then wait until STATUS.CORE_RESET and STATUS.CMD_BUSY are both 0.
#. Write MASK0 to MASK8.
#. Write CLEAR to COMMAND and wait until STATUS.CMD_BUSY falls. The first read after it shows the table after the CLEAR.
#. Stream the build tuples of the partition.
#. Write RELINK and wait until STATUS.CMD_BUSY falls.
#. Stream the probes. Late build tuples may be mixed in, and later probes find them.
#. Write CLEAR for the next partition once the last records have been taken.

Scan
----

Every flop is a scan flop, stitched into 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds one clock domain, so no chain needs a lockup latch, and the chip must not join chains of the two domains without one. The chains were stitched by location after placement and put in order by clock leaf after the tree was built. Each flop feeds the next one from its inverting output, so a chain of odd length returns its data inverted at ``scan_out``. All chain flops shift on the rising edge. The project's shift simulation on the final netlist shifted all 16 chains and compared 5,360 bits with none differing.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops per chain
     - Data at ``scan_out``
   * - 0 to 12
     - ``clk``
     - 270
     - as shifted in
   * - 13
     - ``clk``
     - 259
     - inverted
   * - 14
     - ``pclk``
     - 253
     - inverted
   * - 15
     - ``pclk``
     - 255
     - inverted

``scan_en`` must be held at 0 in function mode and at 1 in shift mode, where every clock gate passes its clock through its test enable. Sign-off constrains it as a constant in each mode, so no path from ``scan_en`` is timed. It reaches the 4,277 scan flops and 20 clock gates through a buffer tree. With a BUFx4_ASAP7_75t_L driving the pin and the clocks propagated through the block's tree, a change of ``scan_en`` at the pin settles at every enable, setup time included, in the times below before the next edge of each clock at the block's pins (run record Settling time of scan_en, on the layout of release 1.1). The test sequence must leave at least that time, plus the clock uncertainty and the tester's own skew, between a change of ``scan_en`` and the next edge of either clock. At SS the time before ``clk`` exceeds the function-mode period, so a capture at 0.938 ns cannot follow the fall of ``scan_en`` in the next ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Corner
     - Before ``clk``
     - Before ``pclk``
     - Latest arrival and worst slew at an enable
   * - SS
     - 1,089.9 ps
     - 946.9 ps
     - 1,240.0 ps (``u_pack.read_pointer[2]``), 205.9 ps (``u_desc.read_bucket[7]``)
   * - FF
     - 587.3 ps
     - 526.7 ps
     - 669.9 ps, 143.7 ps (``u_regs.read_data[8]``)

The functional ports keep their function-mode budgets in shift mode, and the tester takes 2.0 ns of each 10 ns period outside the block on the scan ports. In function mode ``scan_out`` follows the last flop of each chain and is not timed, so the chip must not capture it there.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its grid ends on M7. The cell rails run on M1 and M2. Vertical straps on M5 and M7 and horizontal straps on M6 cover the whole core, and the M5 straps take vias down to the macros' M4 supply rails. Each layer has one strap of each net every 40/7 = 5.714 um, VDD at half that pitch from the core origin and VSS at whole pitches. Each feed row of a rail carries six more M6 straps of 0.544 um, three on each side of its own at 0.704 um steps, which spread the current of the feed points along the row (plan, section Power). A chip grid that joins the block's must keep these layers, widths, pitches and positions.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 32 32

   * - Layer
     - Direction
     - Width
     - Straps of each net
     - Share of the layer's tracks
   * - M1, M2
     - horizontal
     - 0.018 um
     - on every cell row
     -
   * - M5
     - vertical
     - 0.312 um
     - 37, VDD at x = 5.017 + 5.714 i um, VSS at x = 7.874 + 5.714 i um
     - 16.5%
   * - M6
     - horizontal
     - 0.288 um
     - VDD at y = 5.017 + 5.714 j um (27), VSS at y = 7.874 + 5.714 j um (26)
     - 34.5%, bands included
   * - M6 bands
     - horizontal
     - 0.544 um
     - six beside each feed row, VDD rows at y = 22.16, 62.16, 102.16 and 142.16 um, VSS rows at y = 42.16, 82.16 and 122.16 um
     -
   * - M7
     - vertical
     - 0.544 um
     - 37, at the same x as on M5, from y = 2.151 to 154.719 um
     - 24.9%, against 30% for the chip's power plan

The M7 straps are the supply pins. In the LEF each supply pin keeps only the straps that hold a feed point.

Feed points
~~~~~~~~~~~

The chip supplies each rail at a square lattice of feed points, one every 40 um in both directions, each a 0.544 um square on an M7 strap of its rail. The VSS lattice is offset from the VDD lattice by 20 um in x and in y. Because 40 um is seven strap pitches, each feed point sits where an M6 and an M7 strap of its net cross. The drop below was computed with an ideal supply at exactly these 35 points and nowhere else, so the chip must deliver each one.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Rail
     - Points
     - x (um)
     - y (um)
   * - VDD
     - 20
     - 22.159, 62.157, 102.155, 142.153, 182.151
     - 22.160, 62.160, 102.160, 142.160
   * - VSS
     - 15
     - 42.158, 82.156, 122.154, 162.152, 202.150
     - 42.160, 82.160, 122.160

At 139.3 mW and 0.7 V each rail carries about 199 mA, or 9.9 mA a VDD point and 13.3 mA a VSS point on average.

Drop budget
~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail at full load. In a hierarchy that limit is shared out between the levels, since their drops add. Sign-off judges the block alone, from the feed points to every cell and macro pin, at TT (0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Rail
     - Drop in the block
     - Worst point
   * - VDD
     - 2.23% (15.6 mV)
     - ``u_desc_bank2.u_ram`` at (159.508, 94.032) um
   * - VSS
     - 2.44% (17.1 mV)
     - a buffer at (11.934, 153.360) um, 31 um north of the last VSS feed row

The block takes 2.5% of the supply on each rail, which covers both figures. That leaves 0.5% (3.5 mV at 0.7 V) to the chip, for the drop from the supply through the package and the chip's grid to the feed points, at the block's full load. More feed points than these only lower the drop in the block.

Power used for the drop
~~~~~~~~~~~~~~~~~~~~~~~

The activity is that of the testbench's workload run (``test=workload``) on the final netlist in function mode, with ``clk`` at 0.938 ns and ``pclk`` at 5 ns. It builds 1,536 tuples, writes RELINK and probes 4,096 keys with at most two matches each, with ``s_tuple_tvalid`` and ``m_match_tready`` held high, in 9,411.5 ns. It measures 1,000 build and 1,000 probe tuples a thousand cycles, which is the full load. The run annotates all 72,892 pins, and since it runs without cell delays, glitch power is left out. Each macro draws the figure of the specification on top of its Liberty power at that activity:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Macro
     - Instances
     - Added
     - Liberty, at the workload
     - In all, each
   * - ``fakeram_256x64``
     - 18
     - 2.0 mW
     - 3.0 mW
     - 5.0 mW
   * - ``fakeram7_256x32``
     - 2
     - 1.2 mW
     - 3.0 mW
     - 4.2 mW
   * - ``fakeregfile_128x64``
     - 4
     - 1.8 mW
     - 5.9 mW
     - 7.7 mW

The macros draw 129.2 mW of the block's 139.3 mW. The macros' power is only what their Liberty and these figures state, so power and drop are estimates.

Views
-----

The views of release 1.1 are made from the changed database. ``make signoff`` rebuilds release 1.0's layout from a clean checkout with an empty build folder, applies the change, runs sign-off on both, runs the project's own checks on the changed layout and writes its views into ``build/hj_slice_eco/views/`` (``make eco-views``). ``make views`` writes release 1.0's views into ``build/hj_slice/views/`` from ``build/hj_slice/final/``. Neither target rebuilds a stage, so the database must be made first, and ``make views-readback`` reads release 1.0's views back with the tool that takes each. The views are:

- the GDS, checked again for shapes above M7;
- the LEF abstract, with the signal pins and the fed M7 straps as pins and every layer blocked elsewhere;
- a Liberty timing model for each corner (SS, TT, FF) and mode (function, shift), made from the final database with its extracted parasitics;
- the netlist for timing and equivalence, without taps and fill, and the netlist for LVS, with every cell and its supplies;
- the SPEF for each corner, extracted as sign-off extracts, and alike at all corners because the kit has one set of RC rules;
- the SDC of each mode, written out from the project's constraints with all values spelled out, in which each port budget counts from the clock pin of one register (``-reference_pin``) that stands for the mean arrival at the block's registers at every corner, with those arrivals noted;
- the routed database in the router's own format, and its DEF for other tools;
- a manifest that records the commit, whether the checkout had changes, the checksums of the database that the views came from, and the checksum and the command of each view.

The Liberty models treat the macros by their typical views at all corners, so timing through them is an estimate there too. The manifest holds the exact list of files.

Known misses
------------

Sign-off's pending list holds three misses of the specification's probe limits, under the project's own keys. The first two come from the bucket store, whose eight single-port banks give eight entries of a block a cycle, and the third from the overflow store, which gives one overflow entry a cycle. They hold in every release, and sign-off's record of every configuration gives the same 45 cycles. Three designs were tried against the latency miss (design review, rows C2 and L1 to L6).

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Miss
     - Figure
     - What the chip sees
   * - Latency of a first match beyond entry 24 of its block
     - The first record leaves 7 + k cycles after acceptance for a first match in row set k, against the limit of 10 cycles. That is 11 cycles for entries 25 to 32, one more for each further eight entries, and 45 cycles at worst in ``test=chains``, for the last entry of a 300-entry block.
     - Such a probe overruns a reorder window of 10 cycles, and the probes behind it wait with it.
   * - Cycles of a probe of a block of more than eight entries
     - One cycle for each row set, ceil(n/8) cycles for n entries (2 or 3 up to 24 entries), even with at most two matches, against one cycle in the limit (``test=chains``).
     - ``s_tuple_tready`` falls for ceil(n/8) - 1 cycles on each such probe, so probes of such buckets arrive at less than one a cycle.
   * - Cycles of a probe behind an overflow chain of more than one entry
     - k - 1 cycles more than one for an overflow chain of k entries, even with at most two matches and all of them in the block, until the next pass (pending row ``probe_cycles_overflow_chain``): 40 probes of a block of two entries are accepted over 108 cycles behind a chain of three entries, against 40 (``make bench-misses``). The chain's entries lie in one single-port macro.
     - ``s_tuple_tready`` falls for k - 1 cycles on each probe of such a bucket. A RELINK folds the chain in, after which the bucket's probes take one cycle again.

Release 3.2's testbench found a further miss, in the registers (pending row ``probe_count_at_port``, interface document, section Registers). It holds in every release.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Miss
     - Figure
     - What the chip sees
   * - BUILD_COUNT and PROBE_COUNT behind a held input
     - A tuple is counted as it leaves the hash stage, so while the pipeline is held the two registers can read up to three fewer tuples than were accepted at the port. PROBE_COUNT read 7 where 8 probes were accepted, 400 cycles after the last, with the output held (``make bench-misses``).
     - Software that compares these counters with the tuples it sent reads them once the output has drained, for example after CMD_BUSY falls at the end of a command.

Sign-off left some things out in every release, and the figures above rest on these limits (run record Whole sign-off of release 1.0):

- The macros are black boxes taken as their LEF pins in DRC and LVS. Their timing views are typical only, so paths through them carry a 10% derate and are estimates, and their power is the figure of the specification on top of Liberty's.
- The DRC deck ran on a draw of 71 of the die's 352 windows on release 1.1's outline and the grade's (run record Release 2.1) and of 60 of the die's 300 windows on the derivative's, and found no violation beyond the rules that stock blocks break too.
- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
- The kit has no antenna rules, so antennas were not checked.
- Equivalence was proved with ``scan_en`` at 0 and without the scan outputs, which the project's shift simulation covers instead.

The routing of every shipped layout is also checked over the whole die, and that check has limits of its own. OpenROAD's design rule check (``drt::check_drc``) reports false markers along its windows, every 3.99 um with the DEF's routing cells: 143 on release 1.1's die, 162 on each of release 2.1's base and change (the 18 in the change's region among them) and 183 on the derivative's, and the shapes break no rule at any of them. The router's own session checks the die as one window and reports none on any of the four layouts (run record Router's design rule check over the whole die). A shipped layout may have no marker that OpenROAD reports at all three routing cell sizes, but that rule cannot show that a real fault under a window line, where that checker misses metal, is absent, and only the router's single-window check covers that case. The scratch routing session of release 2.1's change reports about 250 markers between held wires and the pins that the session lets go, which the spliced layout does not have (run record Metal-only change of release 2.1).

The 1.2 GHz grade (release 2.0)
-------------------------------

Release 2.0 is the 1.2 GHz grade of the block, release 1.1's RTL implemented again from synthesis at 0.833 ns at SS, 0.63 V, 100 C. Its function, registers, resets, bring-up, scan modes and ports are those of release 1.1 (interface document, section Speed grades), and so are its known misses, in the same cycle counts. The die, the pins with their layers, shapes and order, and the supply pins are those of release 1.1, so the grade takes release 1.1's place and the chip floorplan does not change. What differs for the chip is the port budgets, the core clock, a limit on the clock slew, the power and the drop, and the views. The figures of this section come from the run record Release 2.0: the 1.2 GHz grade unless another is named.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.1
     - Release 2.0
   * - Die and core
     - 217.89 x 156.87 um, 213.57 x 152.55 um
     - the same
   * - Macros
     - 24, placed as in section Outline and pins
     - the same places and orientations
   * - Cells
     - 17,487 placed, 4,277 of them flops
     - 17,820 placed, 4,277 of them flops
   * - Utilization after routing
     - 53.6%
     - 53.8%
   * - ``clk`` in function mode
     - 0.938 ns
     - 0.833 ns
   * - Tuple and match port budgets
     - 610 ps, 420 ps
     - 542 ps, 373 ps
   * - Worst setup slack, function mode, SS
     - +48.4 ps
     - +20.9 ps
   * - Worst hold slack, SS and FF
     - +33.4 ps, +12.5 ps
     - +31.7 ps, +12.6 ps
   * - Clock slew at any pin of the trees, SS
     - 59.4 ps, with no limit set
     - 57.5 ps, against 60 ps
   * - Power at the workload, TT
     - 139.26 mW
     - 156.52 mW
   * - Static drop, TT, VDD and VSS
     - 2.23%, 2.44%
     - 2.51%, 2.67%
   * - SLVT share of instances
     - 1.3%
     - 1.2% (221 cells)

Outline and pins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan of the grade is made by the same scripts as that of release 1.1, with the same macro places and orientations and placement blockages, and its pins are copied shape for shape from the released floorplan. The frozen check of sign-off compares the final layout of the grade with that of release 1.1 and keeps the ports, pins, pin order and outline, which shows the grade pin-compatible, and the locked limits of the grade hold the die at a width of 217.89 um and a height of 156.87 um. A project check compares the grade's LEF abstract with release 1.1's, outline, pin names and order and every pin shape, the supply pins included ("485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins"). The section Outline and pins therefore holds for the grade as written. The obstructions of the abstract are made from the grade's layout, and every layer from M1 to M7 is blocked over the die except at the pins, as in release 1.1.

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, with the driver and load of section Port timing. The tuple budget is 65% of the core period and the match budget keeps the share of the period that it has in release 1.1 (plan, section Speed grade of 1.2 GHz).

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 20 34

   * - Interface
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Left inside the block
   * - Tuple input
     - ``clk``
     - 542 ps, 0
     - 542 ps, 0 (``s_tuple_tready``)
     - 261 ps
   * - Match output
     - ``clk``
     - 373 ps, 0 (``m_match_tready``)
     - 373 ps, 0
     - 430 ps
   * - APB
     - ``pclk``
     - 2.0 ns, 0
     - 2.0 ns, 0
     - about 2.85 ns
   * - Scan
     - by chain
     - 2.0 ns in shift mode, none in function mode
     - 2.0 ns in shift mode, none in function mode
     - about 7.9 ns

542 ps is the chip's requirement on the partitioner. It must launch ``s_tuple_tvalid``, ``s_tuple_tdata`` and ``s_tuple_tuser`` so that they reach the block's pins within 542 ps of the mean clock arrival at the block's registers, clock skew between the two included, and it must take ``s_tuple_tready`` across the die to its registers within 542 ps of that edge. That is 68 ps less than the 610 ps of release 1.1, so the partitioner must close its side 68 ps faster. The block needs most of the 261 ps that the budget leaves inside it for its path behind the tuple pins (design review, section Release 2.0: the 1.2 GHz grade, row G1).

373 ps is the chip's requirement on the match consumer. It must drive ``m_match_tready`` to the east pin within 373 ps of the mean arrival, and it must capture ``m_match_tvalid``, ``m_match_tdata``, ``m_match_tkeep`` and ``m_match_tlast`` with at most 373 ps from the pins to its registers. The APB budget is that of release 1.1.

The block's margin on each port at SS is the largest input or output delay at which its paths still close. The difference from the requirement is the slack of the block's worst path at that port, and the chip must still meet the requirement. The figures come from ``make GRADE=1200 report-port-margins`` on the flow's extraction, which reads about 7% more capacitance than sign-off's, so they err low (run record Release 2.0: the 1.2 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Requirement
     - Largest delay that closes, SS
   * - Tuple inputs
     - 542 ps
     - 560.8 ps
   * - ``s_tuple_tready``
     - 542 ps
     - 650.0 ps
   * - ``m_match_tready``
     - 373 ps
     - 489.8 ps
   * - Match outputs
     - 373 ps
     - 549.4 ps

The worst hold slack at a port, at FF against a minimum delay of 0, is +23.3 ps, on an input (sign-off's parasitics), and +42.1 ps on an output.

Clocks and resets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 0.833 ns in function mode. The clocks are asynchronous as in section Clocks, with the same uncertainties, and shift mode runs both at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period, function and shift
     - Uncertainty, setup and hold
     - Mean arrival after the pin by sign-off, SS, TT, FF
   * - ``clk``
     - 0.833 ns, 10 ns
     - 30 ps, 8 ps
     - 253.5, 190.0, 153.9 ps
   * - ``pclk``
     - 5.0 ns, 10 ns
     - 150 ps, 8 ps
     - 108.0, 79.4, 63.5 ps

The grade limits the slew at every pin of both clock trees (buffers, clock gates and the clock pins of flops and macros) to 60 ps at SS, TT and FF. The SDC of the grade sets the limit on the clock paths, and the project's clock tree check judges it. Release 1.1 sets no such limit.

The trunks of the grade's clock trees are routed under a non-default rule of double spacing. The rule has widths for M1 to M7 only, and the DEF of the grade names it. A tool that reads that DEF therefore needs the seven-metal technology LEF of the flow (``build/platform/asap7_tech_m7.lef``), as sign-off does. The kit's nine-metal LEF refuses the rule.

The wires between the clocks are bounded by one core period, 0.833 ns. The wire from ``rst_n`` to the first synchronizer stage is bounded by one ``clk`` period (833 ps), of which 771.7 ps is spare at SS. The minimum reset lengths of section Resets count both clocks, 32 ``clk`` cycles and 4 ``pclk`` cycles for ``rst_n``, which hold at any ratio of the clocks.

Power and drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade draws about 12% more than release 1.1's 139.26 mW at the workload at TT, mostly in the macros, whose clock pins draw power on every edge. Sign-off reads 156.52 mW, of which the macros draw 144.95 mW, and each rail carries 224 mA at 0.7 V. For the drop each macro draws a figure of the specification scaled by 1.2/1.066 on top of its Liberty power, because an access costs the same energy per cycle at either rate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Macro
     - Instances
     - Added, release 1.1
     - Added, release 2.0
   * - ``fakeram_256x64``
     - 18
     - 2.0 mW
     - 2.25 mW
   * - ``fakeram7_256x32``
     - 2
     - 1.2 mW
     - 1.35 mW
   * - ``fakeregfile_128x64``
     - 4
     - 1.8 mW
     - 2.03 mW

The grid and the 35 feed points are those of section Power, with the feed points on the M7 straps at the same 40 um pitch and the same supply pins in the LEF. No M5 or M6 strap was added, because straps over the register files, where the drop peaks, moved it by less than 0.1 point and were taken out. M7 takes 24.9% of its tracks, within 30% (run record Static drop of the 1.2 GHz grade).

The drop in the grade is expected at about 2.51% on VDD and 2.75% on VSS, release 1.1's figures scaled by 1.2/1.066, against the specification's 3%. Sign-off reads 2.51% on VDD and 2.67% on VSS at TT. Release 1.1 takes 2.5% of the supply on each rail and leaves 0.5% to the chip (section Drop budget). The VSS drop of the grade is above 2.5%, so where the chip takes the grade it keeps 0.33% of the supply (2.3 mV at 0.7 V) for its own grid, in place of 0.5%.

Scan of the grade
~~~~~~~~~~~~~~~~~

The grade has the 16 chains of section Scan, each of one clock domain, stitched afresh on the grade's placement. Their lengths and order are given by the grade's scan report (270 flops on chains 0 to 12, 259 on chain 13, 254 on chains 14 and 15). The settling times of ``scan_en`` in section Scan are those of release 1.1's layout. In release 2.0's grade a change of ``scan_en`` needed 1,043.4 ps (1,115.6 ps before ``pclk``) before the next ``clk`` edge at SS. In release 2.1's base it needs 1,076.4 ps (1,122.9 ps before ``pclk``), by ``make GRADE=1200 scan-enable-report`` (run record Release 2.1). Both exceed the period of 833 ps, so here too a capture at the function-mode rate cannot follow the fall of ``scan_en`` in the next ``clk`` cycle.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make GRADE=1200 views`` writes the views of the grade from its final database into ``build/hj_slice_1200/views/``. They are the views of section Views: the GDS, the LEF abstract, a Liberty model at SS, TT and FF in function and shift mode made from the grade's constraints, the netlists for timing and LVS, the SPEF, the SDC of each mode from the grade's constraints, the routed database with its DEF, and a manifest. Release 1.1's views stay in ``build/hj_slice_eco/views/``. The view target rebuilds no stage, so the grade's final database must be made first (``make GRADE=1200 final``). The grade's sign-off configuration is ``signoff/hj_slice_1200.toml``.

Release 2.1: the grade with spare cells and a saturating DROP_COUNT
--------------------------------------------------------------------

From release 2.1 the 1.2 GHz grade ships the layout of a metal-only change made on a new base. The base is the grade built again from synthesis with 31 spare groups (plan, section Spare cells and a metal-only change (release 2.1)), and the change makes DROP_COUNT saturate at 0xFFFF (interface document, section Registers). Release 2.0's layout is not shipped again; it is rebuilt from its own commit. The outline, pins, pin order, pin shapes and supply pins are those of release 1.1, so the grade still takes release 1.1's place in the chip. The port budgets, the clock periods and uncertainties, the resets, scan and the drop budget of section The 1.2 GHz grade (release 2.0) hold as written, and the figures of that section that release 2.1's layout changes are given below. What differs for the chip is DROP_COUNT, the masks and the views. The base's margins at SS, the largest delay at which each port group still closes, are 564.8 ps on the tuple inputs, 661.8 ps on ``s_tuple_tready``, 487.3 ps on ``m_match_tready`` and 561.1 ps on the match outputs, against the requirements of 542 and 373 ps (run record Release 2.1). Release 2.1's figures below are sign-off's on the changed layout, except where the project's clock tree check, on the flow's extraction, is named.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Worst setup and hold slack, SS and FF
     - +20.9 ps, +12.6 ps
     - +25.7 ps, +11.6 ps
   * - ``clk`` mean arrival after the pin by sign-off, SS, TT, FF
     - 253.5, 190.0, 153.9 ps
     - 224.3, 168.0, 136.4 ps
   * - ``pclk`` mean arrival after the pin by sign-off, SS, TT, FF
     - 108.0, 79.4, 63.5 ps
     - 108.2, 79.5, 63.5 ps
   * - Spare on the wire from ``rst_n``, SS
     - 771.7 ps
     - 771.8 ps
   * - Worst port hold slack at FF, input
     - +23.3 ps
     - +11.6 ps (``apb_pwdata[12]``), +22.6 ps on the tuple inputs
   * - Worst port hold slack at FF, output
     - +42.1 ps
     - +42.9 ps (``m_match_tdata[125]``)

Sign-off reads a ``clk`` skew of 21.2 ps at SS. The project's clock tree check reads 245.0 ps of mean insertion with 26.9 ps of skew at the ``clk`` flops and 117.9 ps with 7.3 ps at the ``pclk`` flops at SS, the same on the base and on the changed layout.

DROP_COUNT
~~~~~~~~~~

Release 2.1 holds DROP_COUNT at 0xFFFF once it gets there, until ``rst_n`` or a CLEAR clears it; release 1.1 and release 2.0 wrap it to 0. Software that reads DROP_COUNT now and then can therefore tell from 0xFFFF that 65,535 or more build tuples were dropped since the last CLEAR. DROP_ERROR and every other counter behave as before. The register's address, width and reset are unchanged, so a driver that reads it needs no change, and one that computes differences between reads must not assume that the count wraps.

Masks
~~~~~

The change was made on the base's masks below M5. It re-makes the masks of M1 to M4 and V1 to V3, and every base layer and M5, M6, M7, V4, V5 and V6 keep every shape, as the two GDS files read (run record Metal-only change of release 2.1). No cell was added, removed, moved or resized. The grid, the clock trunks and the routes over the macros lie on M5 to M7 and are those of the base.

Spare cells
~~~~~~~~~~~

The base holds 31 spare groups of 15 cells (465 of its 18,202 placed cells, 45.6 um2), spread over the standard-cell area so that every cell outside the macro channels has a group within 20 um and two within 35 um. The change took ten gates from two groups, so 29 groups are whole and two keep their inverters, buffer, NAND2 gates, OAI22, XOR2 and flop (group 09 also its AOI22 and AO22). Every spare input is tied low through its group's ``TIELOx1``, spare outputs are open, and the spare flops are in no scan chain: the 16 chains and their lengths are the base's, which the metal-only change kept. A later change of function can be made on the same masks from these cells; the plan gives the method.

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make GRADE=1200 change-views`` writes the views of the changed layout into ``build/hj_slice_1200_eco/views/``, the views of section Views made from its database, and ``make GRADE=1200 change-views-readback`` reads them back and compares its abstract with release 1.1's. The abstract is release 1.1's in outline and every pin. The Liberty models differ from release 2.0's by the change's gates and by the base's new clock tree, which is shorter than release 2.0's (run record Liberty models of the 1.2 GHz grade).

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is release 2.1's function implemented again at release 1.1's targets on a die of 28,345 um2, 17.1% less than release 1.1's (plan, section Compact derivative (release 3.0)). Its ports, their sides and their order along each edge, its clocks, resets, port budgets, bring-up and scan modes are those of release 1.1, and DROP_COUNT saturates at 0xFFFF as in release 2.1 (section DROP_COUNT). What differs for the chip is the outline and the pins' positions, the grid and its feed points, and the views. The figures of this section come from the run record Release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.1
     - Release 3.0
   * - Die
     - 217.89 x 156.87 um (34,180 um2)
     - 199.206 x 142.29 um (28,345 um2)
   * - Core
     - 213.57 x 152.55 um, eight rows inside the die
     - 194.886 x 137.97 um, eight rows inside the die
   * - Macros
     - 24, in three rows of facing pairs
     - the same rows, pairs, orientations and channels
   * - Cells
     - 17,487 placed
     - 18,220 placed, 450 of them spares
   * - Worst setup slack, function mode, SS
     - +48.4 ps
     - +41.1 ps
   * - Worst hold slack, SS and FF, both modes
     - +33.4 ps, +12.5 ps
     - +32.0 ps, +13.1 ps
   * - Power at the workload, TT
     - 139.26 mW
     - 139.57 mW
   * - Feed points, VDD and VSS
     - 20 and 15, every 40 um
     - 24 and 20, every 34.02 um
   * - Static drop, TT, VDD and VSS
     - 2.23%, 2.44%
     - 1.98%, 2.21%
   * - DROP_COUNT after 65,535 drops
     - wraps to 0
     - holds 0xFFFF

Outline and pins of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pins keep their layers, shapes (0.024 x 0.084 um, touching the die edge) and spacing, their edges, and release 1.1's order along each edge. Each edge's group has moved as one with the smaller outline, so that the chip's wiring to the slice keeps its order and only its positions change:

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 33 33

   * - Interface
     - Edge
     - Layer
     - Release 1.1
     - Release 3.0
   * - Tuple input, 67 pins
     - west
     - M4
     - y from 53.100 to 89.388 um
     - y from 38.508 to 74.796 um
   * - Match output, 291 pins
     - east
     - M4
     - y from 38.508 to 75.180 um
     - y from 30.972 to 67.644 um, at x = 199.206 um
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x 91.980 and 99.852 um
     - x 74.172 and 82.044 um, in the bucket store's channel under the clock root
   * - APB, ``pclk``, ``presetn``, scan, 123 pins
     - south
     - M5
     - x from 3.180 to 24.396 um
     - the same x, from 3.180 to 24.396 um

The APB and scan pins keep their x, and on this outline most of them stand under the westernmost bucket macro (``u_bucket_bank0`` from x = 6.8 um), whose wires leave them on M5 over the macro. Sign-off's frozen check holds the ports and the pin order against release 1.1's final layout, and the project's comparison of the LEF abstracts gives "485 pins compared (483 signal, 2 supply), by edge (67 west, 291 east, 125 south, 0 north), outline 217.89 BY 156.87 in the reference and 199.206 BY 142.29 in the candidate, same pins, on the same edges in the same order". Like release 1.1's, the abstract blocks every layer from M1 to M7 over the die but at the pins.

The port budgets of section Port timing hold as written. The margins at SS, the largest delay outside the block at which each group still closes, are these (``make GRADE=compact report-port-margins``, release 1.1's from the same report on its layout):

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Group
     - Budget
     - Release 1.1
     - Release 3.0
   * - Tuple inputs
     - 610 ps
     - 662.4 ps
     - 647.7 ps
   * - ``s_tuple_tready``
     - 610 ps
     - 757.9 ps
     - 730.3 ps
   * - ``m_match_tready``
     - 420 ps
     - 590.3 ps
     - 620.1 ps
   * - Match outputs
     - 420 ps
     - 643.7 ps
     - 717.2 ps
   * - APB inputs
     - 2,000 ps
     - 4,201.7 ps
     - 4,164.6 ps
   * - APB outputs
     - 2,000 ps
     - 4,655.2 ps
     - 4,648.2 ps

Clocks of release 3.0
~~~~~~~~~~~~~~~~~~~~~

The clock trees are built with a non-default rule of double spacing on their trunks, as release 2.1's are, and no clock path slew limit is set, as in release 1.1. By the project's clock tree check, on the flow's extraction, the ``clk`` tree reaches its flops at SS at 248.7 ps on average with 18.6 ps of skew (release 1.1: 231.2 ps and 21.8 ps), and ``pclk`` at 114.6 ps with 3.8 ps (117.3 ps and 8.9 ps). By sign-off the mean arrival at SS is 226.9 ps with 17.6 ps of skew on ``clk`` and 104.8 ps with 3.5 ps on ``pclk`` (release 1.1: 215.2 ps and 19.8 ps, 107.7 ps and 5.6 ps). The worst slew on any pin of the trees, by the clock tree check, is 59.0 ps at SS, 45.0 ps at TT and 41.4 ps at FF (release 1.1: 59.4, 50.7 and 47.5 ps).

Power and feed points of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.1's layers and widths with the pitch set for the smaller core: one strap of each net on M5, M6 and M7 every 34.02/7 = 4.86 um, VDD at x and y = 4.590 + 4.86 i um and VSS at 7.020 + 4.86 i um, and two more M6 straps of 0.544 um on each side of every feed row at 0.704 um steps (three in release 1.1, for which this pitch leaves no room). The grid takes 19.3% of the M5 tracks, 34.2% of M6 and 29.5% of M7, within the 30% of the chip's power plan. The M7 straps run from y = 2.151 to 140.139 um and are the supply pins.

The chip supplies each rail at 44 feed points, each a 0.544 um square on an M7 strap of its rail:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Rail
     - Points
     - x (um)
     - y (um)
   * - VDD
     - 24
     - 19.170, 53.190, 87.210, 121.230, 155.250, 189.270
     - 19.170, 53.190, 87.210, 121.230
   * - VSS
     - 20
     - 36.180, 70.200, 104.220, 138.240, 172.260
     - 36.180, 70.200, 104.220, 138.240

At 139.6 mW and 0.7 V each rail carries about 199 mA, 8.3 mA a VDD point and 10.0 mA a VSS point on average. Sign-off reads a drop of 1.98% on VDD (13.8 mV at ``u_desc_bank1.u_ram``) and 2.21% on VSS (15.5 mV at ``u_bucket_bank0.u_ram``), within the block's 2.5% share of section Drop budget, so the chip keeps its 0.5%. The power for the drop is that of section Power used for the drop, with the same macro figures.

Scan of release 3.0
~~~~~~~~~~~~~~~~~~~

The 16 chains of section Scan are stitched afresh on the derivative's placement, each of one clock domain (270 flops on chains 0 to 12, 259 on chain 13, 254 on chains 14 and 15), and the 30 spare flops are in no chain. At SS a change of ``scan_en`` needs 980.1 ps before the next ``clk`` edge (962.6 ps before ``pclk``), against 1,089.9 ps in release 1.1, still more than the 938 ps period.

Views of release 3.0
~~~~~~~~~~~~~~~~~~~~

``make GRADE=compact views`` writes the views of section Views from the derivative's final database into ``build/hj_slice_compact/views/``, and ``make GRADE=compact views-readback`` reads them back. The sign-off configuration is ``signoff/hj_slice_compact.toml``.

Release 4.0: three layouts of the mended function
-------------------------------------------------

Release 4.0 ships three layouts of one function, each built from synthesis to GDS from the frozen RTL with the status copy, DROP_COUNT and register reset changes. The 1.066 GHz layout (``signoff/hj_slice_1066.toml``) takes the place of release 1.1's layout at 0.938 ns, the 1.2 GHz grade (``signoff/hj_slice_1200.toml``) that of release 2.1's at 0.833 ns, and the compact derivative (``signoff/hj_slice_compact.toml``) that of release 3.0's at 0.938 ns. Each keeps the port budgets, clock periods and uncertainties, reset lengths, bring-up, scan modes and known misses of the layout that it replaces.

For the chip the function changes across resets. A MASK or COMMAND write that completes with ``apb_pslverr`` around ``presetn`` has no effect, since no write acts on a ``pclk`` edge at which the APB side is in reset, and ``rst_n`` during a command that the core still runs after ``presetn`` sets CMD_ABORTED (interface document, sections Resets and Cases where requests meet). DROP_COUNT saturates at 0xFFFF in all three layouts (section DROP_COUNT), so software must not assume that it wraps on the 1.066 GHz layout either.

The 1.066 GHz layout and the grade copy release 1.1's pins shape for shape and have its outline, grid and 35 feed points, so sections Outline and pins and Power hold for both. Sign-off's frozen check finds their ports, pins, pin order and outline unchanged against release 1.1's final layout, and ``make check-lef-compare`` finds each abstract equal to release 1.1's ("485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins"). The derivative keeps release 3.0's outline, pin positions, grid and 44 feed points (section Release 3.0: the compact derivative), with release 1.1's pin order along each edge, which sign-off's frozen check and ``make check-lef-compare-order`` hold.

The figures below are from the release run of release 4.0 (run record Release 4.0): sign-off of each configuration, and the project's reports and checks on the same layouts. For the 1.066 GHz layout they replace release 1.1's figures of the same kind in the table at the head of these notes and in sections Port timing, Clocks, Scan, Drop budget and Power used for the drop. For the grade they replace the figures of sections The 1.2 GHz grade (release 2.0) and Release 2.1, and for the derivative those of section Release 3.0. The grade carries no metal-only change, so sections Masks, Spare cells and Views of release 2.1 do not apply to it.

Timing of release 4.0
~~~~~~~~~~~~~~~~~~~~~

The slacks are sign-off's, with the block's extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.066 GHz
     - 1.2 GHz grade
     - Compact
   * - Worst setup slack, function mode, SS, TT, FF
     - +60.0, +135.2, +173.5 ps
     - +23.3, +95.2, +134.0 ps
     - +38.4, +117.8, +159.9 ps
   * - Worst hold slack, both modes, SS, TT, FF
     - +30.9, +18.9, +12.0 ps
     - +26.4, +14.3, +9.5 ps
     - +34.3, +20.8, +12.6 ps
   * - Worst port hold slack at FF, inputs
     - +12.0 ps (``apb_pwdata[17]``)
     - +9.5 ps (``scan_in[14]``, shift mode)
     - +13.6 ps (``apb_pwdata[6]``)
   * - Worst port hold slack at FF, tuple inputs
     - +20.0 ps (``s_tuple_tvalid``)
     - +19.6 ps (``s_tuple_tuser``)
     - +15.8 ps (``s_tuple_tdata[50]``)
   * - Worst port hold slack at FF, outputs
     - +41.3 ps (``scan_out[14]``)
     - +39.4 ps (``scan_out[14]``)
     - +41.2 ps (``m_match_tdata[120]``)

The margins below are the largest delay outside the block at which each port group still closes, at SS, TT and FF (``make GRADE=1066|1200|compact report-port-margins``). The report reads the flow's extraction, which differs from sign-off's by a few picoseconds either way: it finds 56.9, 19.8 and 41.7 ps of slack on the tuple inputs at SS where sign-off finds 60.0, 23.3 and 38.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 22 22

   * - Group
     - Budget
     - 1.066 GHz
     - 1.2 GHz grade
     - Compact
   * - Tuple inputs
     - 610 ps (542 ps)
     - 666.9, 744.2, 785.9 ps
     - 561.8, 634.5, 678.1 ps
     - 651.7, 728.8, 769.0 ps
   * - ``s_tuple_tready``
     - 610 ps (542 ps)
     - 758.9, 804.7, 828.5 ps
     - 651.7, 701.8, 725.2 ps
     - 772.5, 818.6, 843.6 ps
   * - ``m_match_tready``
     - 420 ps (373 ps)
     - 594.1, 691.2, 744.7 ps
     - 494.6, 587.0, 640.6 ps
     - 625.5, 710.4, 754.6 ps
   * - Match outputs
     - 420 ps (373 ps)
     - 668.6, 742.1, 783.7 ps
     - 546.7, 630.5, 673.2 ps
     - 720.5, 779.3, 813.2 ps
   * - APB inputs
     - 2,000 ps
     - 4,223.2, 4,409.6, 4,515.9 ps
     - 4,060.0, 4,291.2, 4,419.1 ps
     - 4,204.8, 4,398.5, 4,508.7 ps
   * - APB outputs
     - 2,000 ps
     - 4,651.6, 4,715.8, 4,752.0 ps
     - 4,624.2, 4,695.7, 4,738.2 ps
     - 4,641.4, 4,708.7, 4,747.0 ps

The budgets in parentheses are the grade's.

Clocks of release 4.0
~~~~~~~~~~~~~~~~~~~~~

The mean arrivals and the ``clk`` skew at SS are sign-off's. Insertion (the mean arrival at the sinks) and skew at SS and FF are also given by the project's clock tree check, on the flow's extraction, at the ``clk`` flops and at the ``pclk`` flops. Only the grade's SDC limits the clock slew (60 ps at every tree pin).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.066 GHz
     - 1.2 GHz grade
     - Compact
   * - ``clk`` mean arrival after the pin by sign-off, SS, TT, FF
     - 210.9, 155.4, 124.3 ps
     - 247.7, 185.2, 149.9 ps
     - 217.3, 160.7, 128.7 ps
   * - ``pclk`` mean arrival after the pin by sign-off, SS, TT, FF
     - 109.5, 80.3, 64.1 ps
     - 105.0, 77.2, 61.8 ps
     - 104.7, 77.9, 62.8 ps
   * - ``clk`` skew by sign-off, SS
     - 18.6 ps
     - 19.5 ps
     - 16.6 ps
   * - ``clk`` insertion and skew by the check, SS
     - 227.9, 20.5 ps
     - 267.9, 21.8 ps
     - 237.3, 18.3 ps
   * - ``clk`` insertion and skew by the check, FF
     - 133.3, 12.0 ps
     - 160.8, 11.1 ps
     - 139.2, 11.5 ps
   * - ``pclk`` insertion and skew by the check, SS
     - 119.3, 8.2 ps
     - 114.8, 6.7 ps
     - 114.3, 5.7 ps
   * - ``pclk`` insertion and skew by the check, FF
     - 69.2, 5.5 ps
     - 66.9, 3.8 ps
     - 68.0, 5.2 ps
   * - Worst slew at a tree pin by the check, SS
     - 58.8 ps
     - 44.2 ps
     - 62.0 ps

Power and drop of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the workload and the static drop are sign-off's at TT, with the macro figures of section Power used for the drop, which the grade scales by 1.2/1.066 (section Power and drop of the grade).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.066 GHz
     - 1.2 GHz grade
     - Compact
   * - Power at the workload, of which macros
     - 139.24 mW, 129.19 mW
     - 156.54 mW, 144.98 mW
     - 139.43 mW, 129.22 mW
   * - Static drop, VDD
     - 2.23% (15.6 mV)
     - 2.51% (17.6 mV)
     - 1.98% (13.8 mV)
   * - Static drop, VSS
     - 2.37% (16.6 mV)
     - 2.67% (18.7 mV)
     - 2.20% (15.4 mV)

The 1.066 GHz layout and the derivative keep within the block's 2.5% share of section Drop budget. The grade's VSS drop leaves the chip 0.33% of the supply, as section Power and drop of the grade gives.

Scan and views of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each layout stitches its 4,279 flops into the 16 chains of section Scan, each of one clock domain: 270 flops on chains 0 to 12, 259 on chain 13 and 255 on chains 14 and 15, so chains 13 to 15 return their data inverted. The spare flops (31 in the 1.066 GHz layout and the grade, 30 in the derivative) are in no chain. The project's shift simulation compared 5,360 bits on each layout with none differing. The settling times of ``scan_en`` below are those of ``make GRADE=1066|1200|compact scan-enable-report``, measured as in section Scan. At SS each time before ``clk`` exceeds the layout's ``clk`` period, so a capture at the function-mode rate cannot follow the fall of ``scan_en`` in the next ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.066 GHz
     - 1.2 GHz grade
     - Compact
   * - ``scan_en`` settled before ``clk`` and ``pclk``, SS
     - 1,134.9 ps, 560.9 ps
     - 929.6 ps, 857.6 ps
     - 970.9 ps, 745.6 ps
   * - ``scan_en`` settled before ``clk`` and ``pclk``, FF
     - 607.0 ps, 318.0 ps
     - 497.4 ps, 473.9 ps
     - 517.2 ps, 410.9 ps
   * - Views
     - ``build/hj_slice_1066/views/``
     - ``build/hj_slice_1200/views/``
     - ``build/hj_slice_compact/views/``

``make GRADE=1066|1200|compact views`` writes the views of section Views from each layout's final database, and ``views-readback`` reads them back. The views of release 1.1 in ``build/hj_slice_eco/views/`` stay the reference of the abstracts.
