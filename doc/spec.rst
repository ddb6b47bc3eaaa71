Hearne-CMP specification
========================

Hearne-CMP is an eight-channel inline compression engine for the logic base die of a hybrid-bonded DRAM bandwidth expander. Four engines sit on one die, for 32 channels. Each channel partition takes 32-byte host requests at 1.0 GHz and keeps 64-byte lines compressed 2:1 in 32-byte slots of its own DRAM channel. Lines that do not fit are moved to a fallback region. A metadata cache in the center of the block holds a 2-bit size tag for every line.

The block is built in ASAP7 as eight copies of one hardened partition (``cmp_partition``) around a center column that holds the top's SRAMs and logic (``hearne_cmp``). The port and register rules that a testbench checks are in the Hearne-CMP interface document. The encodings are in the encoding section. This document gives the structure, the clocking, the floorplan and the budgets, and the reasons for them.

.. toctree::

   interface
   encoding
   protocol_check
   design_review
   integration

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - top
     - ``hearne_cmp``
     - 1
     - 17,000
     - crossbar, eight metadata banks with 16 SRAMs, free list with one SRAM, ring master, clock roots
   * - partition
     - ``cmp_partition``
     - ``u_part0`` to ``u_part7``
     - 26,000 each
     - one hardened block, ``u_part4`` to ``u_part7`` placed mirrored (MY)

The sizing parameter is ``HAZARD_ENTRIES`` in the package ``cmp_pkg``. It is a localparam, so no instance overrides a parameter. The measured cell counts at 2 and 4 entries and the reason for the chosen value are in the run record on throughput (runs: Throughput).

Data flow
---------

A host request is one 32-byte half of a 64-byte line. The partition works on whole lines.

- ``host_port`` registers requests and responses and keeps the response order. A write is answered as soon as the merge buffer takes it.
- ``write_merge`` holds lines under assembly, each with a byte-valid mask. Two full-mask halves make a full-line write. Anything else becomes a read-modify-write of the whole line. A read is served from an entry only when all 32 bytes that it asks for are valid there. Otherwise the entry is written out first and the read follows it.
- ``enc_base_delta`` and ``enc_bit_plane`` run in parallel on every line to be written. ``fit_check`` picks tag 0 for a zero line, then base-delta, then bit-plane, and tag 3 (fallback) when neither fits in 256 bits.
- ``decoder`` reverses either encoding. ``read_buffer`` keeps the last two decoded lines, so the second half of a line costs no second fetch.
- ``meta_client`` keeps the channel's own fields of recently used metadata words. It sends one read when the stream enters a word and one field write when it leaves the word, or after 16 quiet cycles. The host port names the word of each request as the request is captured, so the read starts before the request reaches its operation. Once a stream has stepped from one word to the next, the host port names the following word of the same sector instead, so a sequential stream reads its metadata one word ahead.
- ``line_seq`` carries out line operations in order and issues their channel commands, the tag update after the data, and the free-list traffic for fallback moves.
- ``chan_seq`` crosses commands and read beats between ``hclk`` and the channel clock through asynchronous FIFOs with Gray pointers. Metadata fills and writebacks from the home bank have their own queue and go ahead of waiting line commands, so a metadata miss never waits behind the traffic that waits for it.
- ``clock_mux`` switches the channel clock between ``ch_fast_clk`` and ``ch_slow_clk`` without glitches. ``ring_node`` and ``part_regs`` hold the partition's ring registers.

At the top, ``xbar`` routes metadata requests by bank and responses by partition, with round-robin arbitration. It holds up to five requests of each partition and keeps their order only among requests to one bank. Each of the eight ``meta_bank`` units holds a 64x28 tag SRAM, a 256x64 data SRAM and a hazard tracker. ``free_list`` keeps up to 256 fallback pointers in a 256x32 SRAM. ``ring_master`` joins the ring pins, the top's own node and the partitions.

Metadata placement
~~~~~~~~~~~~~~~~~~

Channel ``c`` keeps line ``L`` in word ``L/4 + 4c``. We rotate the words by channel because every channel tends to stream the same line indices at the same time. Without the rotation all eight channels land in one bank and a lookup waits behind seven others (design review R1). With it, channels in step use all eight banks at once, and a sequential stream moves to the next bank every 16 lines.

A sector is four words (32 bytes, one DRAM slot). Bank ``b`` holds the sectors whose index ends in ``b``, and backs them in channel ``b``'s DRAM, so the fill and writeback traffic of a bank uses one partition's ``mfill_`` port.

Lookup latency
~~~~~~~~~~~~~~

A lookup that hits, with no conflict, takes 9 ``hclk`` cycles from the partition's request register to its response register:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - action
   * - 0
     - partition
     - request leaves the port register
   * - 1
     - center column
     - crossbar input register, after up to 250 um of repeated wire
   * - 2
     - center column
     - arbitration, bank input register
   * - 3
     - bank
     - hazard compare and allocate, SRAM address register
   * - 4
     - bank
     - tag and data read, tag compare
   * - 5
     - bank
     - field select, response register
   * - 6
     - center column
     - crossbar return register
   * - 7
     - partition
     - response port register, after the return wire

Two cycles are left for pipeline registers that placed timing may ask for. They are added alike for every partition, so every partition sees the same latency.

Throughput
~~~~~~~~~~

A compressible line takes two 128-bit channel beats. At full rate the channel carries one line every 2 cycles, and at 667 MHz one every 3 ``hclk`` cycles. The host port, merge buffer, encoders and decoder are therefore sized for one line every 2 cycles with no bubble, and the metadata path for 8 outstanding lookups per partition.

A stream of reads keeps one line in flight for every 2 cycles (3 at reduced rate) of its round trip, which is the PHY's read latency plus the partition's own cycles. We size the read path for a PHY read latency of 32 channel cycles at either rate, and the read pass of the workload streams at the port's limit at both rates up to a latency of about 40, losing at most one cycle over 256 blocks at full rate (runs: Throughput at a DRAM read latency):

- ``chan_seq`` has 32 command entries and credit for 64 read beats in flight. A read's entry is busy for about 14 cycles plus the PHY latency.
- ``read_return`` has 32 store entries of two beats (``RAW_ENTRIES``). A read reserves its entry when it is issued and frees it at the decoder, about 16 cycles plus the PHY latency later. The store cannot be made to wait on the channel instead, because a metadata fill for a bank follows the line reads in the same read FIFO and must never wait behind a stalled host.
- The read FIFO has 24 beats. The ``hclk`` side takes a beat every cycle, except that each metadata fill beat takes two, and a line beat always has its store entry, so the FIFO holds only the beats that its pointer synchronizer has not yet shown and one for each fill beat. A beat pushed into a full FIFO is flagged in simulation, since ``rd_`` has no ready.
- The host port's order queue holds 128 requests, since a read request stays there from acceptance to response, about 35 cycles plus the PHY latency.

A write holds its pair of beat slots until its completion returns, and pairs are freed in completion order rather than as entries retire. The 12 pairs then cover a write stream whatever the read latency, even with a metadata fill read between the writes.

A bank carries at most one SRAM access per cycle. A sequential stream costs a bank 3 accesses per word, a read, a read and a write, and one word covers 4 lines, so 8 channels load each bank at well under one access per cycle. A write to a random line that changes its tag costs 3 accesses for that line alone, so eight channels of such writes ask about 1.5 accesses per bank per cycle and run at about 3 cycles per block. This is a limit of the design, not a fault.

Channels are seldom in step, though. After the metadata warm-up of the workload run the channels start their write passes 10 to 70 ``hclk`` cycles apart, which nearly cancels the rotation, so several channels often stream through one sector of one bank together, up to seven in the workload run. Three such streams already ask 9 accesses per 8 cycles of that bank while they overlap. We keep the channels at full rate through these stretches in four ways:

- A request waits behind the tag-check stage only when that stage holds the same word, whose hazard entry is written only there. Requests to other words of the set go on, so streams of one sector are not held to one access every second cycle.
- ``HAZARD_ENTRIES`` is 4, so a field write seldom has to wait for an entry and the entries are written to the SRAM in cycles that lookups leave free.
- The crossbar offers a request to its bank while the partition's older requests wait for other banks, so a lookup does not wait behind its own partition's field writes to another, busy bank while one of the five places is free. A bank's round robin also passes over a request for the word it granted last while another partition offers a different word, since the same-word hold above would cost the bank a cycle.
- The metadata read of a word starts a word ahead of a sequential stream, and a hint that finds the client's first stage busy waits in a register of its own instead of being dropped. The lookahead then covers the lookup latency of a loaded bank, which reaches 18 cycles from the request handshake to the response in the write pass of the workload run, against 5 on an idle bank.

The first word of a sector has no lookahead, because the hint stays in the sector of the current word and so adds no fill of its own. Its lookup starts when its first request is captured, about 11 cycles before the line sequencer needs it, and in a loaded bank it relies on the crossbar rules above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock (top, partition)
     - port
     - period
     - setup, hold uncertainty
   * - ``hclk``
     - ``hclk``
     - 1.000 ns
     - 30, 10 ps
   * - ``ch<i>_fast``, ``ch_fast``
     - ``ch<i>_fast_clk``, ``ch_fast_clk``
     - 1.000 ns
     - 30, 10 ps
   * - ``ch<i>_slow``, ``ch_slow``
     - ``ch<i>_slow_clk``, ``ch_slow_clk``
     - 1.500 ns
     - 45, 10 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - 30, 10 ps
   * - ``scan_clk``
     - ``scan_clk``
     - 10.0 ns
     - 30, 10 ps

Generated clocks keep the prefix of their master (``ch_fast_mux`` behind the glitch-free mux), because the limits match clock names by prefix.

The modes are ``full``, ``reduced`` and ``shift``. In ``full`` the glitch-free mux selects ``ch_fast`` and in ``reduced`` it selects ``ch_slow``, each set by case analysis on the mux's select. In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and every flop is clocked from ``scan_clk``.

In each partition domain the clock passes, in order, the glitch-free mux (channel clock only), a scan mux and a root clock gate. The gate's enable comes from partition-wide idle detection. Each unit's busy bit is registered, the other domain's busy bits pass two-flop synchronizers, and the combined flag is registered once more on the ungated root clock. The gating check therefore has nearly a whole cycle at both channel rates. The port registers of the partition sit on the ungated clock, so a request that arrives while the gate is closed is captured and wakes the partition (design review R3). The ring domain is never gated. Each gate's test enable is driven by ``scan_en``.

Rate changes quiesce the channel port first: ``chan_seq`` drains every beat, tells the PHY the new rate, waits for its acknowledge, and only then switches the mux. The PHY therefore never samples the port on the wrong clock (design review R7).

Resets
~~~~~~

Each of ``hrst_n``, ``ch<i>_rst_n`` and ``ring_rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each domain that it serves. Every other flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The reset synchronizers and the glitch-free mux's flops sit ahead of the scan mux, so they are left out of the chains and bypassed by ``scan_mode``.

A reset of one domain resets both sides of each of its crossing FIFOs and holds them until both sides are released, so no Gray pointer is left half reset. The minimum lengths and what each reset alone does are given in the interface document (Resets). The root gates are held open during any reset, so flops with synchronous resets behind a gate see their clock.

In the partition the synchronized ``hrst_n`` reaches about 1,400 ``hclk`` registers. Driven from the synchronizer through one buffered net across the partition, it arrived about 1.2 ns after the clock edge at the far registers. We therefore give it a distribution of plain flops (``reset_fanout``). The synchronizer drives two flops, each of these two more, and each of those two more, so eight copies stand three edges behind the synchronizer. Every other ``hclk`` register takes its reset from the copy of its unit:

.. list-table::
   :header-rows: 1

   * - copy
     - units
   * - 0
     - ``host_port``
   * - 1
     - ``write_merge``, and the encoders and fit check one edge later
   * - 2
     - ``meta_client``
   * - 3
     - ``line_seq``, the core's busy and event flags
   * - 4
     - ``read_return``, and the decoder one edge later
   * - 5
     - ``read_buffer``
   * - 6
     - the ``hclk`` side of ``chan_seq`` and of its crossing FIFOs
   * - 7
     - the ``hclk`` idle detection

Synthesis merges flops with equal inputs, so each flop of the distribution stores its source either as it is or inverted, and the odd copies are inverted back at the end. The copies are ordinary scan flops. Since every copy is three edges behind the synchronizer, the whole ``hclk`` domain still enters and leaves reset on one edge. It leaves reset on the fifth ``hclk`` edge after ``hrst_n`` rises, two for the synchronizer and three for the copies, where every other domain leaves it on the second edge of its clock.

For the three cycles after ``hrst_n`` falls the ``hclk`` logic runs on. It may take a stale beat from a crossing FIFO whose channel side is already in reset, and everything it does then is cleared when the copies assert. To keep this out of sight at the pins, the handshake flops of the ports clear straight from the synchronizer as well as from their copy, so no port is ready or shows a valid after the first edge of the reset. The root gate stays open from the synchronizer's assertion until the copies are released. The minimum lengths of the interface document still hold, since the copies repeat the synchronizer's output for as long as it is asserted, and the crossing FIFOs' channel side still needs two edges of ``ch_slow_clk``. After a 20 ns ``hrst_n`` both sides of every crossing FIFO are in reset together for at least 16 ns.

Floorplan
---------

The partitions stand in one row, each spanning north to south, with the center column between ``u_part3`` and ``u_part4``. The sizes below are those of the flow settings. The plan's first cut (a 572 x 146 um die of 50 x 140 um partitions) was resized from the first synthesis, as derived under Outline.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - set in
   * - die
     - 1,569.648 x 394.848
     - ``flow/hearne_cmp/config.mk``, from the partition's LEF
   * - partition
     - 171.072 x 388.8, core 169.56 x 386.64
     - ``flow/cmp_partition/config.mk``
   * - center column
     - 100.224 x 388.8
     - ``flow/hearne_cmp/setup.tcl``
   * - channels between blocks
     - 10.08 (at most 12)
     - ``flow/hearne_cmp/setup.tcl``
   * - west and east strips, north and south strips
     - 10.08, 3.024
     - ``flow/hearne_cmp/setup.tcl``

Each partition has its host port at the north edge, the merge buffer, encoders and decoder in the middle, and ``chan_seq`` with the channel clock domain at the south edge, so that the channel clock tree stays short. The ``meta_``, ``mfill_``, ``free_``, ring and scan pins are on the east edge at mid height, so the mirrored copies face the center column.

Pins: host pins on the north edge alternating M3 and M5, channel pins on the south edge on M5, east-edge pins on M4. The top's pins sit directly above or below the partition pins they connect to, in the fabric's channel order.

The center column holds the data SRAMs of banks 0 to 3 in a north tier and those of banks 4 to 7 in a south tier, each tier as two back-to-back pairs (R0 and MY) with 10 um pin channels. The middle band holds the free-list SRAM at its center, the tag SRAMs in two stacks of four beside it, and the crossbar and hazard trackers. The macros have their pins on the left edge on M4, so every macro is placed R0 or MY with its pins toward a channel.

Routing: the partition uses M1 to M5. The top routes on M1 to M7 in the center column and the channels, and only on M6 and M7 over the partitions. Signals between the partitions and the center run on M6 and M7 with repeaters placed in the channels.

Outline
~~~~~~~

We size the partition from its measured cell area and the plan's 54% utilization at the start of placement, and the die from eight partitions in a row.

- The first full synthesis of the partition gave 26,518 um2 of cells, about 29,000 um2 once every flop is swapped for its scan twin (runs: Partition, first full synthesis). At 54% that needs a core of about 53,700 um2. The plan's 50 x 140 um partition holds about 3,800 um2 at 54%.
- The partition's width is a whole number of 1.728 um steps and its height a whole number of 8.64 um steps (32 rows of 0.27 um), so that every copy, mirrored or not, lands on the top's tracks and rows.
- The second synthesis, placed in run 3, took 28,346 um2 (54%) after placement (runs: Partition, first placements of the full netlist). On the RTL of 36355a6 the partition has 27,327 um2 at synthesis and 30,007 um2 with scan flops (runs: Partition, size by unit), 57.4% of the core, and the CI placement reads 56.25% at global placement (``scripts/check_plan.tcl``, which accepts 50 to 60% before the tree). That outline was 40 steps tall (345.6 um, a core of 52,299 um2).
- The read path sized for a PHY read latency of 32 channel cycles (see Throughput) takes the synthesis to 245,034 cells and 32,204 um2 (partition run s16), which needs a core of about 65,000 um2 to stay near the plan's utilization. The die must also stay about 4:1, and eight partitions in a row with their channels, strips and the column make its width 201.072 + 8 w and its height h + 6.048 um for a partition of w x h. At 99 steps by 45 steps the partition is 171.072 x 388.8 um with a core of 169.56 x 386.64 um (65,559 um2), which s16's netlist fills to 53% at the floorplan.
- The die is 10.08 + 8 x 171.072 + 8 x 10.08 + 100.224 + 10.08 + 0.048 = 1,569.648 um wide: the west strip, eight partitions, eight channels, the center column and the east strip (``flow/hearne_cmp/config.mk``). The last 0.048 um keeps the east strip at 10.08 um or more after the mirrored copies move 0.024 um east onto the M5 tracks. The height is 388.8 + 2 x 3.024 = 394.848 um, so the die is 3.98:1. The floorplan check fails a die outside 3.8:1 to 4.2:1.
- The center column is 100.224 um wide and as tall as a partition (``flow/hearne_cmp/macros.tcl``). Its data SRAMs (16.72 x 42.0 um) stand in a north and a south tier of four, each tier two back-to-back pairs with (100.224 - 4 x 16.72) / 3 = 11.1 um between the pairs and half that at the column's edges. The free-list SRAM (8.36 x 42.0 um) is at the center, with a stack of four tag SRAMs (14.63 x 6.0 um, 2 um apart) 10.08 um to each side, and the tiers stand 15.12 um above and below it. The 17 macros span 156.24 um of the column's height and cover 6,671 um2 of its 38,967 um2. That leaves 32,296 um2 for the top's own cells, whose movable area at global placement was 11,950 um2 with the crossbar that keeps order per bank (80,018 cells at synthesis, runs: Top t17 and t18), 37% of the free area before repair.

Power
-----

The partition grid is M1 and M2 rails with M5 straps, which are its supply pins. The top grid has M6 and M7 straps over the whole die, joined to the partitions' M5 straps and the macros' M4 pins, and M8 and M9 straps to the hybrid-bond feed points on a 20 um grid.

The top's drop concentrates where the SRAMs and the hclk root sit in the center column, so the grid is densest there:

- Each SRAM has M5 straps every 1.35 um across its M4 bars, and M6 and M7 straps of its own that land on M8.
- M8 straps of each net stand 5 um apart and M9 straps 10 um, since nothing else is routed above M7. Every SRAM, a 6 um tall tag SRAM too, then lies under an M8 strap of each net. The feed points stay on the 20 um grid.
- The M5 straps of the channels and the center column stand 2.7 um apart and reach the first rows beside each SRAM.
- The edge strips keep their M5 straps except over the band of die pins at each partition edge, and the north strip has an M6 pair of its own, so that the port buffers there are fed from both sides of the band and not only from the channels.

Static IR drop is limited to 3% per rail, shared as 1.0% within the partition and 2.0% at the top, because the drops add. The macro power for the drop analysis is 3.0 mW per 256x64, 1.0 mW per 64x28 and 2.0 mW per 256x32 macro, 34 mW in all.

Clock budgets
-------------

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - top share
     - partition share
   * - ``hclk`` insertion, port to flop
     - 600 ps
     - 260 ps
     - 320 ps (scan mux, root gate, tree)
   * - channel clock insertion, partition port to flop
     - 420 ps
     - none
     - glitch-free mux, scan mux, root gate and tree, at both rates
   * - ``hclk`` skew
     - 80 ps in a partition, 100 ps across partitions
     - 40 ps at the partition pins
     - 60 ps

The top's own registers and the SRAM clock pins are balanced to the mean arrival at the partitions' flops, about 580 ps, not to the partition pins. Paths between the center column and the partitions then see little skew at either corner (design review R9).

Timing budgets across the boundary
----------------------------------

The partition's ``meta_``, ``mfill_`` and ``free_`` ports are registered at the pin on both sides, so the top gets about 800 ps of the cycle for the wire and its repeaters. Inside the partition an input reaches a flop directly, and a ``ready`` input only enables its port's output register and the spare behind it, so the partition needs little of the cycle at any port. Their partition-level budget is 700 ps of input and output delay. The partition's host and channel ports carry the chip budgets (400 ps in and 450 ps out on ``hclk``, 35% and 40% of the channel period) less 30 ps for the top's short connection. Port budgets count from the mean clock arrival at the port registers, as sign-off measures them.

Design for test
---------------

Every flop except the reset synchronizers and the clock mux's flops becomes a scan flop. The flow swaps ``DFFHQN`` for ``SDFH`` after the floorplan and stitches the chains by location after global placement: 8 per partition and 2 for the top's own flops. The partitions' chains are joined in series from ``u_part0`` to ``u_part7``, so the top has 10 chains. A chain segment that crosses a clock tree or leaves a partition ends in a lockup latch. The scan ports stand in the RTL of both levels, so the LEF and the RTL agree.

Power targets
-------------

Idle power, with clocks running and no traffic, must be at most 15% of the full-rate workload's standard-cell power. The root gates do most of this, because each partition's logic behind them stops when idle. SLVT cells are held to 25% of each level's cells by allowing SLVT only in timing repair.

Verification
------------

The Python reference model (``model/ref_model.py``) gives the host view, a memory that reads as zero after ``hrst_n``, and the DRAM layout. The metadata protocol is model-checked in Murphi (see the protocol check). The self-checking top-level testbench drives all eight host links against the model. Its runs are the throughput workload at both rates, random traffic, directed cases for the review items, idle wake, resets, live clock switches and an idle run for power. The partitions are tested where they stand, by this testbench.
