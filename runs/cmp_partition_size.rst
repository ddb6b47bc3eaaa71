Partition: size by unit
=======================

On the RTL of commit 36355a6 the partition synthesizes to 208,255 cells and
27,327 um2, with 36,792 flops (36,772 ``DFFHQNx1``, 18 reset-synchronizer
flops and 2 mux flops) and the two root clock gates. This is the flat
synthesis of the CI variant (``make ci-place``), whose synthesis step is the
same as ``make synth LEVEL=cmp_partition``. The plan expects 26,000 cells and
the size check allows 78,000 (1.5 times the limit file's 52,000), so the
partition is 2.7 times over what sign-off accepts.

How the units were measured
---------------------------

We synthesized the same RTL once more with the hierarchy kept, with the
settings of ``flow/common/settings.mk`` and ``flow/cmp_partition/config.mk``
and two flow variables added on the command line::

    make synth LEVEL=cmp_partition VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 NUM_CORES=2

The flow then keeps every instance as a module of its own, named after its
instance path, and ``synth_stat.txt`` gives the local cells, area and flops of
each. We summed them per unit. This run took 6 minutes and gives 230,525
cells, 29,041 um2 and 36,923 flops, 11% more cells than the flat netlist,
because no optimization crosses a module boundary and abc maps each module on
its own. The shares below hold for the flat netlist, while its totals are the
ones above.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flops
     - share of area
   * - ``u_core.u_write_merge``
     - 45,496
     - 5,484
     - 5,887
     - 18.9%
   * - ``u_core.u_decoder``
     - 31,255
     - 3,499
     - 2,329
     - 12.1%
   * - ``u_chan_seq.u_cmd_queue``
     - 27,272
     - 3,476
     - 4,992
     - 12.0%
   * - ``u_core.u_read_return``
     - 20,571
     - 2,848
     - 4,652
     - 9.8%
   * - ``u_core.u_read_buffer``
     - 17,143
     - 2,488
     - 4,224
     - 8.6%
   * - ``u_chan_seq.u_read_fifo``
     - 17,314
     - 2,114
     - 3,150
     - 7.3%
   * - ``u_core.u_enc_bit_plane``
     - 16,613
     - 2,104
     - 2,107
     - 7.2%
   * - ``u_core.u_host_port``
     - 16,127
     - 2,079
     - 3,222
     - 7.2%
   * - ``u_core.u_enc_base_delta``
     - 13,119
     - 1,490
     - 874
     - 5.1%
   * - ``u_core.u_line_seq``
     - 9,736
     - 1,343
     - 2,324
     - 4.6%
   * - ``u_core.u_meta_client``
     - 5,202
     - 698
     - 852
     - 2.4%
   * - ``u_chan_seq.u_phy_side``
     - 5,027
     - 688
     - 1,218
     - 2.4%
   * - ``u_core.u_fit_check``
     - 1,410
     - 174
     - 262
     - 0.6%
   * - ``u_regs``, ``u_ring_node``, ``u_clock_ctrl``, the two small crossing
       FIFOs and the glue
     - 4,240
     - 556
     - 830
     - 1.9%
   * - total
     - 230,525
     - 29,041
     - 36,923
     - 100%

Storage
-------

Six register arrays hold 23,720 bits, about 64% of the flops, and the units
around them take 62% of the cells. The write enables and read multiplexers
of each array cost more area than its flops. In ``write_merge`` the flops are
1,717 of its 5,484 um2, and the unit has 7.7 cells per flop.

.. list-table::
   :header-rows: 1

   * - unit
     - array
     - bits
     - what it holds and what sets its size
   * - ``write_merge``
     - 8 entries of 512 data, 64 byte-valid, 34 line and 9 state bits
     - 4,952
     - lines under assembly. An entry is freed only when ``line_seq`` hands
       the line's command on, so the entries bound the metadata lookahead of
       a write stream, which must cover a loaded bank's lookup latency (up to
       23 cycles in the workload run, Throughput in the specification).
   * - ``read_return``
     - 16 raw entries of 256 bits, a 32-entry line queue of 5 bits, 32 route
       bits
     - 4,288
     - read beats, reserved when the read command is issued, so beats never
       back up into the crossing FIFO and a metadata fill never waits behind
       them.
   * - ``chan_cmd_queue``
     - 24 write beat slots of 128 bits, 12 command entries of 47 bits, 4
       fill entries of 95 bits, completion queues of 192 bits
     - 4,208
     - write beats are held until the write completes, so that every command
       not yet complete can be reissued after ``ch_rst_n`` alone. The 12
       command entries bound the writes in flight.
   * - ``read_buffer``
     - 8 slots of 512 bits, 2 line indices
     - 4,164
     - the two decoded lines that the specification keeps (design review
       R2) and six landing slots, reserved at the decoder's input and freed
       at the response, across the decoder's 9 cycles.
   * - ``chan_seq`` read FIFO
     - 24 beats of 128 bits
     - 3,072
     - the crossing from the channel clock and the read credit from
       descriptor push to beat return. One beat a cycle arrives at full rate.
   * - ``host_port``
     - pin register and 4-entry request FIFO of 324 bits, 2 request slots,
       a 64-entry order queue of 4 bits, the response register and its
       spare of 256 bits
     - 3,036
     - the boundary registers of the host link and the response order.

The datapath has no large array. The decoder and the two encoders are
pipelines of 512-bit lines (``DEC_LATENCY`` 9, ``ENC_LATENCY`` 4 in
``cmp_pkg``), 5,310 flops together, and they are large through their
adders and plane counters: 62,397 cells with ``fit_check``, 27% of the
partition. That alone is about 80% of the 78,000 cells allowed, so the limit
cannot be met by shrinking the buffers, even to zero.

Flop area
~~~~~~~~~

A ``DFFHQNx1`` takes 0.2916 um2 and its scan twin ``SDFHx1`` 0.3645 um2 in
the LVT Liberty. The 36,772 flops are 10,723 um2 of the flat netlist (39%),
and 13,403 um2 once the floorplan swaps them for scan flops, which adds
2,681 um2.

What was tried
--------------

Two single reductions were tried on the bench's workload and reduced runs
(runs: Throughput, section Storage). Both lose throughput against the goals of 2.0
and 3.0 cycles per block, so neither was committed.

.. list-table::
   :header-rows: 1

   * - change
     - full rate
     - reduced rate
   * - ``write_merge`` at 6 entries instead of 8
     - 2.145
     - 3.027
   * - read FIFO and read credit at 16 beats instead of 24
     - 2.496
     - 3.559

Two larger changes are named there and were not attempted: one store for
the read data of a line instead of both the crossing FIFO and the raw store,
and landing slots reserved at the decoder's output. Together they would save
several thousand flops, which is not enough to reach 78,000 cells.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - flops
   * - first synthesis (working tree of that time)
     - 209,553
     - 26,518
     - 33,318
   * - 5f524bc (runs: Throughput)
     - 205,856
     - 26,966
     - 36,085 flop lines
   * - 36355a6, flat (CI variant)
     - 208,255
     - 27,327
     - 36,792
   * - 36355a6, hierarchy kept
     - 230,525
     - 29,041
     - 36,923

The rise since 5f524bc comes from the RTL timing fixes merged after it
(registered selects and pointers in the read buffer, read return, host
port and base-delta encoder). It was not broken down further.

What was not done
-----------------

- No storage was changed, and no RTL. The record reads the netlists only.
- The bit counts come from the array declarations in the RTL. Yosys keeps
  every bit of them here (each unit has more flops than its arrays), but
  the counts were not traced flop by flop in the netlist.
- The hierarchical netlist was not placed, so the per-unit area after
  placement, buffering and scan is not known.
