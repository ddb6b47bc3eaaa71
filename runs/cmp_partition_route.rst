Partition: first pass to routing
================================

This run took the partition from the RTL of commit 1463297 through
synthesis, placement, the clock tree and global routing at 8 threads.
Detailed routing was started twice and killed both times by the kernel for
want of memory, so the partition has no routed database, no GDS and no
sign-off run yet. The RTL changed after it (boundary registers, the write-pass
throughput fixes and the reset rule of the channel port's spare register),
so the layout is the partition as it stood at the start of the run, and the
next full run starts from the merged RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis
     - 192,406 cells, 25,058 um2
     - 8 min
   * - placement
     - 183,695 core cells, setup WNS -444.8 ps, TNS -1,197 ns (full and
       reduced, ideal clocks), hold -0.1 ps
     - 43 min, global placement 32 min of it
   * - clock tree and setup repair
     - 27,040 sinks on ``hclk_gated``, 4,322 on ``ch_clk_gated``, 1,553 on
       ``hclk_free_regs``; setup WNS -66.7 ps, TNS -72 ns on 3,052 endpoints
     - 18 min
   * - global route
     - no overflow, M2 62%, M3 69%, M4 43%, M5 39% of the derated
       resources, 2.24 m of wire
     - 26 min

Placement
---------

The worst placed path ran from a write-merge state flag to the enable of the
host request register::

    u_core.u_write_merge.half_full[0][2] QN -> 9 levels -> BUFx2 x3 (fan-out 10 each) -> u_core.u_host_port.req_data[51] D
    slack -444.8 ps (full, slow corner, ideal clocks)

The merged RTL puts the host request into pin registers first and registers
the decision, so this path family is gone from the next netlist. The channel
domain met at placement (+23.8 ps).

Hold repair stopped
-------------------

The first attempt at the tree ran setup repair to -66.7 ps and then hold
repair, which found 13,900 endpoints and inserted 11,800 buffers in about 40
minutes without moving the worst check or the total::

     5760 |       0 |    5400 |            0 |    +1.5% | -70.034 | -4603.419 | u_clock_ctrl.u_hclk_ch_busy_sync.meta$_SDFF_PN0_/SI
    12360 |       0 |   11814 |            0 |    +3.2% | -70.034 | -4580.698 | u_clock_ctrl.u_hclk_ch_busy_sync.meta$_SDFF_PN0_/SI

We stopped it. The cause shows on the previous tree, where the same check
family was read by hand: the free branch of ``hclk`` (``hclk_free_regs``)
reaches its registers at about 530 ps through five delay buffers and a leaf
buffer of 230 ps, while the gated branch reaches its flops at about 320 ps,
so a chain link or a path from the gated branch into the free branch misses
hold by up to 170 ps, and each hold buffer only moves the miss to the next
endpoint. The fix belongs in the tree (balancing the free branch against the
gated one), not in hold buffers. The tree was then built again with setup
repair only (``TREE_REPAIR_HOLD = 0``) and global route without repair
(``SKIP_INCREMENTAL_REPAIR = 1``), so this layout carries its hold misses into
sign-off, where they are counted.

Because a shared hook changed, the stage stamps of the floorplan and later
no longer matched, and the clock tree, route and finish were run as ORFS
targets directly from the placed database instead of through ``make``.

Detailed routing out of memory
------------------------------

Detailed routing at 8 threads grew to 20 GB at 10% of its first iteration
and was killed (signal 9) at 33 GB while other jobs shared the machine. The
second attempt, with the other jobs made the first choice of the
out-of-memory killer, reached 47 GB at half of the first iteration, with
17,444 violations, and was killed at 48.9 GB::

    Completing 20% with 0 violations.
        elapsed time = 00:05:06, memory = 35330.04 (MB).
    Completing 30% with 17444 violations.
        elapsed time = 00:08:22, memory = 43424.00 (MB).
    Completing 50% with 17444 violations.
        elapsed time = 00:14:40, memory = 46856.96 (MB).
    Command terminated by signal 9

The router's memory grows with its thread count (maintainers' answer in the
OpenROAD-flow-scripts issue "Failed at detailed routing stage
5_2_TritonRoute.log"), and the partition is about seven times the size that
the statement of work plans. The next attempt routes at 4 threads with the
machine otherwise idle, from the merged RTL, whose partition is no smaller
(205,856 cells at synthesis).

What was not done
-----------------

- Detailed routing, fill, GDS and the partition's sign-off run.

- No hold repair at any stage, for the reason above.
- Timing after global route was not reported, since the metric reports are
  skipped (``SKIP_REPORT_METRICS = 1``); sign-off's own timing on the
  extracted layout stands for it.
