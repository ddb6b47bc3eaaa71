Partition: clock tree against the budgets
=========================================

We built the partition's clock trees on the current placement
(``3_place.odb``, 206,000 cells, 33,207 flops) in small OpenROAD sessions:
the placed database, slow and fast Liberty, the project SDC in the full
mode, ``set_wire_rc -clock -layer M5`` as in the flow's tree step, then
``clock_tree_synthesis`` with the options under test and a detailed
placement. Timing repair was left out. Each tree was judged with the
measurement scripts (``clock_skew.tcl``, ``insertion.tcl``,
``clock_slew.tcl``) at the slow corner, which estimate wires from placement
with the platform's layer values (51 ohm/um for clock wires).

Nothing here is routed, and every figure is a placement estimate.

Causes
------

The tree builder already moves each root gate and scan mux to the centre of
its sinks before it builds the tree, so moving them by script first changed
nothing (``hclk`` 669.6 against 672.6 ps). The time goes elsewhere. The
slowest ``hclk`` register behind the root gate sees, at the slow corner::

    114.1  u_clock_ctrl.u_hclk_scan_mux.u_mux/Y (AO22x2)   95 um of port wire, 108 ps slew out
     91.4  clkbuf_0_hclk_free, clkbuf_1_0__f_hclk_free      two buffers in front of the gate
     34.4  u_clock_ctrl.u_hclk_gate.u_icg/GCLK
    343.0  eight BUFx24 stages of hclk_gated                 fanout 1 to 9, then 24 at the leaf

so the gated branch alone ends near 580 ps. The balancer then pads the free
branch (``hclk_free_regs``) with six delay buffers to meet it, and the upper
nets of that branch run one buffer to nine leaf buffers across the die:
their far leaves see 300 to 390 ps of slew and arrive last.

The channel clock loses about 95 ps in two buffers between its port and the
glitch-free mux and 73 ps in two more in front of its root gate. The
balancer also treats the mux's own flops (on ``ch_fast_clk`` and
``ch_slow_clk``) as part of the channel domain and delays them with 17
BUFx24 in series, to 585.8 ps. That is not only an insertion miss: those
flops set the mux enables on the falling edge at the mux input, and a
450 ps late enable falls near the next rising edge there.

Settings tried
--------------

Screening figures at the slow corner, from one session per tree (same
method as the scripts, clock ports undriven):

.. list-table::
   :header-rows: 1

   * - tree options
     - buffers
     - ``hclk`` latest, skew (ps)
     - channel latest (ps)
     - worst clock slew (ps)
   * - flow as it stood (BUFx24)
     - 1,885
     - 672.6, 147.4
     - 560.0
     - 386
   * - root cells moved to their sinks first
     - 1,885
     - 669.6, 147.0
     - 529.9
     - 376
   * - ``-no_insertion_delay``
     - 1,878
     - 768.6, 463.9
     - 559.1 (skew 267)
     - 282
   * - sink clusters of 40 within 50 um
     - 988
     - 711.6, 239.4
     - 538.8
     - 506
   * - clusters of 30 within 60 um, buffers every 120 um
     - 1,287
     - 719.2, 261.9
     - 545.8
     - 457
   * - ``-balance_levels``, clusters of 30
     - 1,337
     - 708.6, 243.1
     - 534.0
     - 548
   * - ``-clk_nets`` without the two port nets
     - 1,833
     - 730.6, 415.8
     - 467.1 (skew 227)
     - 338
   * - ``set_cts_config -skip_nets`` on the two port nets
     - 1,563
     - 672.6, 147.4
     - no tree behind the mux
     - --
   * - BUFx16f, BUFx24 root
     - 1,886
     - 635.7, 124.1
     - 544.5
     - 333
   * - BUFx16f, buffers every 50 um
     - 1,868
     - 640.1, 196.2
     - 534.9
     - 430
   * - **BUFx12f, BUFx24 root**
     - 1,886
     - **623.7, 119.6**
     - 536.3
     - 341
   * - BUFx24 in SLVT
     - 1,843
     - 595.7, 122.2
     - 508.4
     - 338
   * - BUFx16f in SLVT, BUFx24 root in SLVT
     - 1,846
     - 572.2, 115.8
     - 493.4
     - 313

Larger clusters, longer buffer spacing and level balancing all made the
lower nets longer and the skew worse. Dropping the balancer, or naming the
nets to build, leaves the free branches unbalanced (skew 230 to 460 ps).
Smaller tree buffers help because a BUFx24 stage costs 25 ps at fanout one
at the slow corner. SLVT buffers gain another 50 ps but the flow bars SLVT
outside timing repair, so the flow keeps LVT.

What the flow now does
----------------------

- ``CTS_ARGS`` in the partition's config builds the tree from BUFx12f with
  BUFx24 at each root, with the stock clustering and net repair.
- ``clock.tcl`` first removes the balancer's delay buffers from the branch
  that only feeds the glitch-free mux's flops, then reads the SDC and
  repairs as before. It stops with an error when it finds no mux flop
  (seen on a copy with the pattern changed). On this tree it removed 15
  buffers.
- ``flow/common/tree.tcl`` (``set_wire_rc -clock -layer M5``) is unchanged.

Before and after
----------------

From the measurement scripts, slow corner, on the flow's former tree and on
the new one (``BUFx12f`` tree, mux flops taken off the delay chain):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - budget
   * - ``hclk`` insertion, full
     - 672.6 ps
     - 623.7 ps
     - 320 ps
   * - ``ch_fast_mux`` insertion, full
     - 560.0 ps
     - 548.8 ps
     - 420 ps
   * - ``ch_slow_mux`` insertion, reduced
     - 572.8 ps
     - 549.0 ps
     - 420 ps
   * - mux flops (``ch_fast``, ``ch_slow``)
     - 585.8, 176.2 ps
     - 173.8, 176.2 ps
     - 420 ps
   * - ``hclk`` skew
     - 147.4 ps
     - 119.6 ps
     - 80 ps (60 ps share)
   * - channel clock skew, full and reduced
     - 48.4 ps, --
     - 33.8 ps, 33.8 ps
     - 80 ps
   * - worst clock-network slew
     - 386.1 ps
     - 341.4 ps
     - none in the SDC yet

Last lines of the scripts on the new tree::

    FAIL cmp_partition insertion: ch_fast_mux 548.8 ps against 420 ps, hclk 623.7 ps against 320 ps (slow corner, mode full)
    FAIL cmp_partition insertion: ch_slow_mux 549.0 ps against 420 ps, hclk 623.7 ps against 320 ps (slow corner, mode reduced)
    FAIL cmp_partition skew: worst skew 119.6 ps on hclk (slow corner, mode full) against 80 ps
    FAIL cmp_partition clock_slew: 76 pins over their limit, worst clock-pin slew 341.4 ps at clkbuf_leaf_74_hclk_free_regs/A (slow corner, mode full)

The last line was run with ``MEASURE_SLEW_PS=100``. Every pin over the limit
is on the free ``hclk`` branch (leaf buffer inputs and a few port registers
such as ``u_chan_seq.u_cmd_queue.mfill_req_ready``).

With the clock wires estimated at M5 values instead, as the tree builder
sees them, the BUFx12f tree (before the mux flops were taken off the chain)
reads ``hclk`` 593.7 ps and 123.1 ps of skew, and the channel clock
486.2 ps. Every budget is still missed.

Not met, not run
----------------

- No budget is met. The budgets were set for the planned 50 x 140 um
  partition, and this one is 154 x 346 um with eight times the flops. The
  tree builder puts eight buffer stages behind the ``hclk`` root gate at
  this size, about 340 ps, which alone exceeds the 320 ps share.
- The free ``hclk`` branch breaks any usual clock slew limit. It needs
  buffers on its upper nets (a trunk of our own, or a post-tree repair of
  those nets), which was not tried.
- No pre-placed trunk was built for the channel clock, and non-default
  rules (``-apply_ndr``) were not tried.
- Only the slow corner was measured, in the full and reduced modes. The
  fast corner, the shift mode and routed parasitics were not run. The tree
  step of the flow itself (with timing repair) was not run with the new
  settings; the hook was run on its own on the tree above.
