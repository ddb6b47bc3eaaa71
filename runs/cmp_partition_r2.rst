Partition: second pass, from the merged RTL
===========================================

Run r2 took the partition from the RTL of commit 36355a6 (boundary
registers, write-pass throughput fixes, the timing fixes of the host core)
through synthesis, placement, the clock tree, global and detailed routing.
The flow is that of commit 10f54d8, which is 36355a6 with one Makefile
change that does not touch the stages. Synthesis, placement, the tree and
the setup repair ran at 8 threads, global and detailed routing at 4. The
tree is the tree builder's with the glitch-free mux flops taken off the
delay chain. The balanced free ``hclk`` branch of
``flow/cmp_partition/tree.tcl`` came later and is not in this layout
(runs: Partition, free hclk branch against the gated one).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - time
   * - synthesis
     - 208,255 cells, 27,327 um2
     - 6 min
   * - placement
     - 200,758 core cells, 29,971 um2 (57%); setup WNS -263.7 ps, TNS
       -1,167 ns (full and reduced), +389.9 ps (shift); hold -0.1 ps
     - 19 min, global placement 4.5 min of it
   * - clock tree and setup repair
     - 27 delay buffers, 16 of them taken off the mux flops again; setup
       WNS -44.4 ps, TNS -10.8 ns on 558 endpoints (full); no hold repair
     - 11 min
   * - global route
     - no overflow after 22 extra iterations; M2 67%, M3 74%, M4 52%, M5
       47% of the derated resources; 2.52 m of wire
     - 41 min, pin access 18 min of it

Setup figures are at the slow corner with placement parasitics; the
figures after the tree are the repair's own.

Placement
---------

The placed worst path is the host port's order queue again, now behind the
accept decision::

    _343279_ (hclk) QN -> BUFx2 x2 -> 18 levels -> u_core.u_host_port.u_order.storage[3][1] D
    slack -263.7 ps (full, slow corner, ideal clocks)

The channel clock met to within 3.4 ps (``u_chan_seq.u_read_fifo``), and the
shift mode met by 389.9 ps, against -401.2 ps in timing run 6, because the
scan enable no longer fans out from one buffer tree in the merged netlist.

Clock tree
----------

Measured with ``scripts/measure`` on ``4_cts.odb`` (slow corner, full mode,
placement parasitics)::

    FAIL cmp_partition skew: worst skew 132.5 ps on hclk (slow corner, mode full) against 80 ps
    FAIL cmp_partition insertion: ch_fast 483.5 ps against 420 ps, ch_slow 483.1 ps against 420 ps, hclk 592.5 ps against 320 ps (slow corner, mode full)
    FAIL cmp_partition clock_slew: 91 pins over their limit, worst clock-pin slew 406.7 ps at clkbuf_leaf_28_hclk_free_regs/A (slow corner, mode full)

The free ``hclk`` branch sets all three, as in run r1.

Stage stamps
------------

The first ``make route`` was called with the default ``NUM_CORES`` of 4,
and since the stamps hold the make arguments, synthesis started again. It
was stopped before it wrote a netlist, and the synthesis stamp was written
again from the hash of the 8-thread call, after which the floorplan stamp
matched. A level must be driven with one ``NUM_CORES`` from synthesis to
the tree; ``ROUTE_CORES`` alone may differ.

Detailed routing
----------------

The router's memory does not follow its thread count. At 4 threads it held
20.2 GB at 10% of the first iteration, as at 8 threads in run r1, and
45 to 47 GB from 30% on. A 40 GB swap file was added to the machine before
it reached the limit, and later another 16 GB; the router then ran with up
to 28 GB swapped out and slowed from about 6.5 to 10 minutes for each tenth
of the iteration::

    Completing 10% with 0 violations.       elapsed time = 00:04:59, memory = 20203.54 (MB).
    Completing 30% with 23429 violations.   elapsed time = 00:14:45, memory = 44838.00 (MB).
    Completing 100% with 84943 violations.
    [INFO DRT-0199]   Number of violations = 110810.
    [INFO DRT-0267] cpu time = 04:33:35, elapsed time = 01:15:08, memory = 45879.22 (MB), peak = 47714.39 (MB)

The second iteration went at the same pace (20% in 16 minutes), so the
route would not have ended inside the working day. It was stopped, and
detailed routing was started again from the global route at 8 threads with
``DETAILED_ROUTE_END_ITERATION = 1``, so that the partition gets a routed
database, a GDS and a sign-off run with its violations, and the misses are
known. That setting was given to the ORFS targets on the command line and
is not in the flow, so the flow still routes to the end.

The restarted route took 43 minutes for the first iteration (110,810
violations again) and 78 for the second, 2 hours in all with pin access::

    Completing 100% with 26261 violations.
    [INFO DRT-0199]   Number of violations = 27885.
    [INFO DRT-0267] cpu time = 11:40:12, elapsed time = 02:00:30, memory = 36374.22 (MB), peak = 47668.02 (MB)

The peak is the resident part only; up to 32 GB more stood in swap. The
routed database (``5_2_route.odb``) is kept in the build folder. Fill, GDS
and the sign-off run were not reached within the working day, and the
violations were not read by kind.

What failed or was not run
--------------------------

- Detailed routing to the end, fill, GDS and ``signoff run`` on the
  partition, and a picture of the wires (``make picture`` draws cells only).
- Hold repair (no stage repairs hold in this flow yet).
- Timing after global route: the metric reports are skipped
  (``SKIP_REPORT_METRICS = 1``), and no own session read it.
- The own measurements beyond skew, insertion and clock slew on
  ``4_cts.odb``.
