Partition: registers at every port
==================================

The top placed on the views of the placed partition found a setup time of
about 2.1 ns at ``u_part0/mfill_req_valid`` (the top's placement record). The
cause was inside the partition: ``mfill_req_valid`` formed the push of the
fill queue, which was the write enable of its 2 x 95-bit entries and the
input of its count, before any register. We listed every port of the
partition by what it drives, moved each input that fed logic behind a pin
register, and split the two longest placed paths of the partition.

Ports before the change
-----------------------

The partition was synthesized from commit 1463297
(``make synth LEVEL=cmp_partition VARIANT=before NUM_CORES=3``), and OpenSTA
read the netlist with the slow-corner Liberty of all three threshold
voltages and ``constraints/cmp_partition.sdc`` in the full mode, with ideal
clocks and no wires. For each port bit we took the worst path per endpoint
(``find_timing_paths -from`` an input, ``-to`` an output,
``-endpoint_path_count 1``) and counted the endpoints and the cells on the
deepest of those paths. The table gives the worst bit of each bus. An
output's levels count its flop and the output buffer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - endpoints
     - levels
     - slack (ps)
     - what it drove
   * - ``host_req_valid``
     - in
     - 1,303
     - 9
     - 210.9
     - write enables of the 4 x 327-bit capture queue, its pointer, ready and wake flag
   * - ``host_req_write``, ``_addr``, ``_data``, ``_mask``
     - in
     - 5
     - 1 to 2
     - 460.1
     - queue storage through its write-enable mux
   * - ``host_rsp_ready``
     - in
     - 282
     - 13
     - 30.7
     - response register enable, order queue pop and head, read-buffer consume
   * - ``chan_cmd_ready``
     - in
     - 175
     - 8
     - 232.4
     - finish of the current command, descriptor move, beat select, read queue push
   * - ``chan_wr_ready``
     - in
     - 147
     - 9
     - 242.6
     - write beat register enable, beat pointer, write-done FIFO push
   * - ``chan_rd_valid``
     - in
     - 14
     - 7
     - 292.8
     - read queue head and beat count
   * - ``chan_rd_data``
     - in
     - 1
     - 0
     - 572.8
     - a flop directly
   * - ``chan_rate_ack``
     - in
     - 1
     - 1
     - 954.7
     - two-flop synchronizer
   * - ``meta_req_ready``
     - in
     - 50
     - 7
     - -14.1
     - request output register and its spare (``out_stage``)
   * - ``meta_rsp_valid``
     - in
     - 95
     - 9
     - -104.0
     - response queue pointer and ``held`` flag, write enables, wake flag
   * - ``meta_rsp_id``, ``_fields``
     - in
     - 8
     - 2
     - 181.7
     - queue storage through its write-enable mux
   * - ``mfill_req_valid``
     - in
     - 196
     - 7
     - 1.3
     - fill queue write enables, count, ready, line-command room
   * - ``mfill_req_write``, ``_sector``, ``_data``
     - in
     - 2
     - 2
     - 194.7
     - fill queue entries through the write-enable mux
   * - ``free_req_ready``
     - in
     - 35
     - 4
     - 74.1
     - request output register and its spare
   * - ``free_rsp_valid``
     - in
     - 69
     - 5
     - 53.6
     - response queue pointer, write enables, wake flag
   * - ``free_rsp_ptr``
     - in
     - 2
     - 1
     - 224.4
     - queue storage through its write-enable mux
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 56
     - 9
     - 4,614
     - ring node frame decoding (``ring_clk``, 10 ns)
   * - ``part_id``
     - in
     - 30
     - 13
     - 404.8
     - metadata word adder; a static strap
   * - ``hrst_n``, ``ch_rst_n``, ``ring_rst_n``
     - in
     - 6 to 13
     - 1 to 2
     - 917.3
     - reset synchronizers and the mux flops
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - --
     - --
     - --
     - clock muxes and gate test enables (case analysis); ``scan_in`` is stitched after placement
   * - every output except ``scan_out``
     - out
     - 1
     - 2 to 4
     - 134.8
     - a flop (``meta_req_valid`` is the least slack, ``chan_cmd_beats`` the deepest)
   * - ``scan_out``
     - out
     - --
     - --
     - --
     - tied until the chains are stitched

Every output came from a flop. The inputs that fed logic were the valids of
the three capture queues (host request, metadata and free-list responses),
the fill queue's valid, every ``ready`` of an output handshake, the channel's
``rd_valid`` and the ring input. ``meta_rsp_valid`` reached the response
queue's ``held`` flag through the pointer adder and subtractor, which is the
endpoint that the repair after the clock tree could not close (-76 ps).

The chip ports of ``hearne_cmp`` were read from the RTL, not timed: the
host and channel groups, ``ch<i>_rst_n`` and ``chan<i>_rate_ack`` are wired
straight to the partitions' pins, ``ring_in`` and ``ring_in_valid`` land in
the ring master's pin registers and ``ring_out`` comes from flops there, and
``scan_out[9:8]`` are tied until the top's chains are stitched. The top's
side of the ``meta_``, ``mfill_`` and ``free_`` connections was not checked
in this run.

What changed
------------

- ``port_fifo`` (host request, metadata response, free-list response)
  samples the valid, the ready it showed and the data in pin registers, and
  counts a beat as taken from those flops. The ready counts a ready already
  shown as one more entry, so it no longer depends on the port. The host's
  data flops are on the gated clock, because its ready now follows the
  gate's next state (as the fill port's already did), and the responses'
  flops, which have no ready, are on the free-running clock. An empty queue
  offers the pin registers directly, so the pin stage costs no cycle.
- The wake flag is the OR of the pin registers, which sample the valids
  directly, and of the queues' ``held`` flags.
- The host response leaves through ``out_stage``, an output register with a
  spare behind it, so ``host_rsp_ready`` only enables that register.
- The fill port lands in pin registers on the gated clock, and its queue
  grows from 2 to 4 entries, because the ready now counts the beat in the pin
  registers and a ready already shown. The queue is pushed one gated edge
  after the handshake.
- The channel command port has a spare behind its register, so
  ``chan_cmd_ready`` enables only that register, the spare and the write-beat
  issue pointer. Reads are queued as they leave for the port instead of at
  the handshake. ``chan_rd_valid`` and ``chan_rd_data`` land in pin registers
  that replace the old classification stage, so reads take no extra cycle.
  The write-done token is formed from registered copies of the write port.
- The line sequencer registers the current entry's line beside the merge
  buffer (``entry_held``) before the command data register selects from it.
  This splits the path from ``u_write_merge`` entry data through the one-hot
  select into ``lc_cmd_data``, which placement had found at -358 ps. A write
  command waits one cycle after its operation loads (``data_fresh``).

The spare behind the channel command register first kept its command
through a host reset, like the command on the port, so a command that the PHY
had not yet seen was still sent after ``hrst_n`` with its read beats dropped.
The bench's reset run found it once the throughput fix was merged
(``read 0000001ca issued after hrst_n before any new host request``). A host
reset now drops the spare, its write beats and, for a read, its entry of the
read queue, and the interface document states the rule under Resets.

A first version issued the write beats from registered copies of the
channel port, a cycle after the handshake. Each beat then stayed a cycle
longer in the four-beat stage, and the reduced-rate write pass slowed from
3.418 to 3.895 cycles per block, so the issue pointer takes the handshake
directly again. A version without the bypass of empty port queues added a
cycle to every metadata response and host request, and the full-rate write
pass slowed from 2.598 to 2.805 cycles per block.

Both benches pass on the final RTL: 29 of 29 items at the top and 15 of 15
at the partition.

Throughput
----------

Every figure is the testbench's worst channel, from
``signoff run signoff/hearne_cmp.toml --only lock,design,bench`` unless marked
as a quick run. A quick run is the same Verilator build of the same
testbench, run outside sign-off with the workload and reduced-rate tests
only. Its figures for d2dc857 equal those of the sign-off bench on ea177c6,
which has the same RTL. The partition's configuration runs the same
testbench through the top and printed the same figures wherever both were
run.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - full rate
     - reduced rate
     - random writes
   * - 1463297
     - before
     - 2.598
     - 3.418
     - 4.363
   * - 5ba7d44
     - host, metadata and free-list pin registers, host response stage
     - 2.805
     - 3.496
     - 4.293
   * - d89f8f7
     - with the fill and channel ports, and the bypass of empty queues
     - 2.855
     - 3.895
     - 4.258
   * - a43fbe5
     - write beats issued on the handshake again (quick run)
     - 2.754
     - 3.254
     - --
   * - d2dc857
     - command data split (quick run)
     - 2.500
     - 3.316
     - --
   * - ea177c6
     - final RTL (same as d2dc857), sign-off bench
     - 2.500
     - 3.316
     - 4.230

The write pass varies by channel and moves with small changes of latency
anywhere on the write path, so single figures of about 0.1 cycle should not
be read as gains or losses of one change. Reads stayed at 2.000 and 2.996
cycles per block throughout.

Synthesis after
---------------

The partition was synthesized again from ea177c6
(``make synth LEVEL=cmp_partition VARIANT=ports NUM_CORES=3``) and read by
the same OpenSTA script.

.. list-table::
   :header-rows: 1

   * - figure
     - before (1463297)
     - after (ea177c6)
   * - cells
     - 192,406
     - 198,612
   * - cell area
     - 25,058 um2
     - 25,896 um2
   * - flop lines in the netlist
     - 33,207
     - 34,641
   * - setup WNS, TNS (ideal clocks, no wires)
     - -104.0 ps, -633 ps
     - 0, 0
   * - ``u_meta_client.u_response.held``
     - -104.0 ps, 9 cells from ``meta_rsp_valid``
     - +665.4 ps, 7 cells from its write pointer
   * - ``u_line_seq.entry_held[474]``
     - --
     - +681.9 ps, 7 cells from ``entry_select``
   * - ``u_line_seq.lc_cmd_data[474]``
     - +519.1 ps, 11 cells
     - +496.5 ps, 10 cells, from ``lc_cmd_beats`` (the register's enable)

The added flops are the pin registers, the spares of the host response
(257) and the channel command (40), the two extra fill queue entries (190)
and ``entry_held`` (512). Port depths after the change:

.. list-table::
   :header-rows: 1

   * - port
     - endpoints
     - levels
     - slack (ps)
     - what it drives now
   * - ``host_req_valid``, ``meta_rsp_valid``, ``free_rsp_valid``, ``chan_rd_valid``
     - 1
     - 1
     - 224.7
     - its pin register (the level is the synchronous reset)
   * - ``mfill_req_valid``
     - 2
     - 1
     - 222.0
     - its pin register and the wake flop
   * - every data input of those ports
     - 1
     - 0
     - 252.8
     - its pin register
   * - ``host_rsp_ready``
     - 258
     - 6
     - 308.3
     - the response register and its spare
   * - ``chan_cmd_ready``
     - 45
     - 4
     - 408.9
     - the command register, its spare and the issue pointer
   * - ``chan_wr_ready``
     - 137
     - 6
     - 370.5
     - the write beat register, the send pointer and its pin copy
   * - ``meta_req_ready``
     - 50
     - 7
     - 11.7
     - the request register and its spare (unchanged)
   * - ``free_req_ready``
     - 35
     - 4
     - 74.1
     - the request register and its spare (unchanged)
   * - ``ring_in``, ``ring_in_valid``
     - 56
     - 9
     - 4,616
     - unchanged
   * - every output
     - 1
     - 2 to 3
     - 141.5
     - a flop

``meta_req_ready`` and ``free_req_ready`` still take 7 and 4 levels into
``out_stage``: the register's enable, the spare select and the synchronous
reset of the data. With 700 ps of input delay, ``meta_req_ready`` keeps only
11.7 ps before wires, and it is the next port to fix.

What was not run
----------------

- No placement, clock tree or sign-off timing of the changed partition, so
  the placed slack at ``u_meta_client.u_response.held`` and at
  ``lc_cmd_data`` after the change is not measured. Port depths are from the
  synthesized netlist with ideal clocks and no wires.
- The top was not synthesized or placed again on new views, so the
  ``mfill_req_valid`` path at the top is not measured.
- The partition's ring input still feeds the ring node's decoding directly.
  At 10 ns it has more than 4.6 ns of slack, and a pin register would add a
  ``ring_clk`` cycle per node to the ring, which the interface fixes at one.
- Mutants, coverage, gate-level simulation and the four-state reset check
  were not run on the changed RTL.
