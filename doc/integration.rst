Integration notes
=================

Hearne-CMP is delivered as one hardened top (``hearne_cmp``) that contains eight copies of the hardened partition (``cmp_partition``). Die integration places the top as a macro. This page lists what the surrounding die must do for the block to work as the interface document describes.

Clocks
------

- ``hclk`` comes from the fabric PLL at 1.0 GHz. Port budgets count from the mean ``hclk`` arrival at the port registers, so the fabric's registers on the host links must be balanced to that arrival. The measured insertion delay is given in the run table of the release.
- ``ch<i>_fast_clk`` and ``ch<i>_slow_clk`` come from channel ``<i>``'s PHY and are asynchronous to ``hclk`` and to each other. Both must run whenever the channel is in use, because the glitch-free mux needs edges of both clocks to switch.
- ``ring_clk`` and ``scan_clk`` run at 100 MHz. ``scan_mode`` is static and 0 in mission mode.

PHY
---

- The PHY samples and drives the channel port on the clock that ``chan<i>_rate`` names, and copies ``rate`` to ``rate_ack`` once it has moved. The block keeps the port idle between the two.
- ``ch<i>_rst_n`` must also reset the PHY's port logic, so that no read beat of a command issued before the reset returns after it.
- The channel's full read bandwidth needs the PHY to return the first beat of a read within 40 channel clock cycles of the command handshake. The throughput figures are measured at 32. Beyond 40, a read stream takes more than 2 (full rate) or 3 (reduced rate) ``hclk`` cycles per block.

Bring-up
--------

1. Hold every reset low for at least its minimum time, with all clocks running.
2. Release ``ring_rst_n``. Write ``clear_sectors`` in the top node to cover the memory that will be used (sectors per bank).
3. Release ``ch<i>_rst_n`` and ``hrst_n``. Each bank clears its tags and metadata sectors. Host requests are accepted meanwhile and wait.
4. Push the fallback block pointers onto the free list through ``free_push``, up to 256. The fallback region of every channel must hold the blocks that these pointers name.
5. Set ``rate_sel`` and ``idle_threshold`` per partition as needed.

``hrst_n`` at any later time discards the compressed memory. Software must repeat steps 3 and 4 after it.

Constraints
-----------

Each level has one SDC (``constraints/hearne_cmp.sdc``, ``constraints/cmp_partition.sdc``) that reads its mode from ``SIGNOFF_MODE`` (``full``, ``reduced`` or ``shift``). The top's chip budgets are given below. The partition carries the same budgets less 30 ps for the top's connection, and 700 ps at the ``meta_``, ``mfill_`` and ``free_`` ports.

.. list-table::
   :header-rows: 1

   * - pins
     - modes
     - budget
     - against
   * - ``host<i>_*``
     - full, reduced
     - 400 ps in, 450 ps out
     - ``hclk``
   * - ``chan<i>_*``
     - full, reduced
     - 35% in, 40% out of the period
     - ``ch<i>_fast`` in full, ``ch<i>_slow`` in reduced
   * - ``ring_in``, ``ring_out``
     - full, reduced
     - 5 ns
     - ``ring_clk``
   * - every pin but the clocks, ``scan_mode`` and ``scan_en``
     - shift
     - 5 ns
     - ``scan_clk``
   * - ``hrst_n``, ``ch<i>_rst_n``
     - full, reduced
     - 8.5 ns from the pin to the last synchronizer
     - no clock
   * - ``ring_rst_n``
     - full, reduced
     - 20 ns from the pin to the last synchronizer
     - no clock
   * - ``chan<i>_rate_ack``
     - full, reduced
     - 1 ns to its synchronizer
     - no clock

The reset bounds follow from the minimum low times in the interface document. Every synchronizer of one reset must be asserted together for two edges of its slowest clock, so half of what remains of the minimum low time after those two edges bounds the path. For ``hrst_n`` and ``ch<i>_rst_n`` this is (20 - 2 x 1.5) / 2 ns, and for ``ring_rst_n`` (60 - 2 x 10) / 2 ns.

In each mode every register has exactly one clock:

- In ``full`` and ``reduced`` the glitch-free mux's select is fixed by case analysis and the arc of the deselected clock through its output gate is disabled, since OpenSTA keeps that arc live when only the gate's other input is held. Once the tree is built, the channel domain runs on ``ch_fast_mux`` or ``ch_slow_mux``, generated at the mux output, and the master is stopped at the loads of that output.
- In ``shift`` the functional clocks are cut at the scan muxes of both levels. They stay defined for the glitch-free mux's own flops, which sit ahead of the scan mux.

Scan chains end in a lockup latch that opens on the falling edge of ``scan_clk``. Between two partitions the next flop takes the bit on the following rising edge, so that half cycle is shared as 1.5 ns in the sending partition, 2 ns for the top's wire and 1.5 ns in the receiving partition. The partition states its ``scan_out`` budget against the falling edge. A chip pin must meet 5 ns against the rising edge, so each chain must leave the top through a rising-edge flop after its last lockup latch.

The partition's Liberty views must be written with ``VIEW_SDC=1``, one session per corner. The SDC then keeps scan off, leaves the clock mux select free, creates no generated clock and sets no driving cell. Both channel clocks reach the channel registers, so one view carries the channel port arcs of both rates, and the top bounds the paths between each channel's two clocks at the partition pins by 1 ns. The views carry no ``scan_clk`` arcs, so the top's shift mode sees the partitions' scan ports only through their functional arcs, and the partition's own shift mode is what times them.

Hand-off views
--------------

``make abstract`` writes the partition views, and the flow writes, for each level, the GDS, the abstract LEF, Liberty views for the slow and fast corners, the final netlist, SPEF, the pin order and the SDC of each mode. The Liberty views are written in sessions of one corner each, from an SDC without driving cells.

The abstract LEF obstructs M1 to M5 over the partition. OpenROAD's global router halves the capacity of a layer with wide vias wherever a macro obstructs the layer below, so over this abstract M6 keeps 4 of its 9 tracks a gcell (3 after the top's layer adjustment), although the top's wires change layer there only between M6 and M7, as they do in the channels. The top therefore reads the abstract with its M5 obstruction left out (``flow/hearne_cmp/partition_view.tcl``) and closes M5 over each partition with routing obstructions for signal nets at the global route (``flow/hearne_cmp/route.tcl``), which leave only the signal pin shapes open, as the abstract did. A block that routes over the partition with the same router needs the same treatment.
