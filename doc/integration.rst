Integration notes
=================

``hj_slice`` is delivered as a hard block: a routed database and GDS on the seven-metal ASAP7 stack (M1 to M7), with its LEF, Liberty views at the slow, typical and fast corners, the final netlist, SPEF and the SDC of each mode. The accelerator places 32 copies, one per partition.

Clocks and resets
-----------------

``clk`` is the core clock at 1.066 GHz and ``pclk`` the APB clock at 200 MHz. They are asynchronous, and the block contains every synchronizer between them. In shift mode both run at 100 MHz. ``rst_n`` and ``presetn`` are asynchronous active-low inputs, each synchronized inside its own domain. Each can be asserted alone. Their minimum lengths are given in the interface document, section Resets: 32 ``clk`` cycles and 4 ``pclk`` cycles for ``rst_n``, and 4 ``pclk`` cycles for ``presetn``. Both clocks must run during a reset.

The clock pins sit on the south edge: ``clk`` at the centre channel of the bucket store, ``pclk`` at the west end with the APB pins.

Port timing
-----------

Every port is registered inside the block. The budgets below are the ones the block was closed to, counted from the mean clock arrival at the block's registers, with a BUFx4 driver and a 4 fF load on each port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - Tuple input (``s_tuple_*``)
     - west
     - 610 ps
     - 610 ps
   * - Match output (``m_match_*``)
     - east
     - 420 ps
     - 420 ps
   * - APB (``apb_*``)
     - south, west end
     - 2.0 ns
     - 2.0 ns
   * - Scan (``scan_*``)
     - south, west end
     - shift mode only
     - shift mode only

The partitioner's crossbar drives ``s_tuple_tready`` unregistered from across the die, which is why the tuple port keeps only about 300 ps inside the block.

Power
-----

The block's grid ends on M7, with vertical VDD and VSS straps. The chip's grid must connect to these straps; the block was analysed for static drop with feed points every 40 um in each direction per rail, offset by 20 um between the rails, and the chip's feed pattern should be at least that dense. The block's share of the drop is at most 3% of the supply per rail. Where the chip's own grid adds drop above the block, the two add, so the chip budget must leave that 3% to the block.

Software sequence
-----------------

#. Release ``presetn`` and ``rst_n``, then wait until STATUS.CORE_RESET is 0 and STATUS.CMD_BUSY is 0.
#. Write MASK0 to MASK8.
#. Write CLEAR to COMMAND and wait for STATUS.CMD_BUSY to fall.
#. Stream the build tuples of the partition.
#. Write RELINK and wait for STATUS.CMD_BUSY to fall.
#. Stream the probes. Late build tuples may be mixed in; they are found by later probes.
#. For the next partition, write CLEAR once the last records have been taken.
