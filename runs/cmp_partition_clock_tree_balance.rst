Partition: free hclk branch against the gated one
=================================================

In the partition, ``hclk`` leaves the scan mux in two branches. The gated
branch passes the root gate (``u_clock_ctrl.u_hclk_gate``) to about 30,500
flops. The free branch (``hclk_free_regs``) reaches the 1,560 registers that
must run while the partition is gated: clock control, synchronizers, the ring
node's ``hclk`` side and the port registers. They sit in two places, a row
along the north edge (host port, about 1,340) and a column along the east
edge (``meta_``, ``mfill_`` and ``free_`` ports, about 200).

Cause
-----

The tree builder pads the free branch with delay buffers to meet the gated
branch, and then builds a small H-tree over the whole block for it. Each
last upper net of that tree drives the leaf buffers of one region from a
single BUFx12f: up to 17 of them, with a dummy load, across 30 to 100 um.
On the flow's tree for the merged RTL the far leaf buffers see up to 407 ps
of slew, and the free registers arrive 38 ps after the gated flops on
average and up to 97 ps after their mean. A gated flop that feeds a free one
(a scan link, a synchronizer input) then misses hold by the difference, and
each hold buffer only moves the miss to the next endpoint. On run r1's tree
the hold pass added 11,800 buffers without moving the worst check or the
total (``cmp_partition_route.rst``, section "Hold repair stopped").

Fix
---

``flow/cmp_partition/tree.tcl``, sourced by ``clock.tcl`` once the
constraints with the tree are read, rebuilds the bottom of the free branch:

- It finds the branch from the scan mux output, apart from the nets that
  lead to the root gate, and its last upper nets (those that drive leaf
  buffers).
- It removes the tree builder's dummy loads on those nets and splits their
  loads into groups of two to four, halving by count along the longer side.
  Each group gets a BUFx12f at its centre, so every leaf gains exactly one
  stage. A hop over 60 um from the driver gets evenly spaced repeaters.
- It then adds or removes delay buffers at the head of the branch, one at a
  time, while the mean register arrival of the free branch moves closer to
  that of the gated flops at the worse of the two corners.

The script stops with an error if it finds no scan mux or root gate, no
registers on either branch, no delay buffer at the head of the branch or no
leaf buffer. On the placed database, which has no tree, it stopped with the
error for a missing delay buffer at the head of the branch.

On the placement of the merged RTL the flow's tree stage logged::

    free hclk branch: 8 upper nets, 27 group buffers, 9 repeaters, 3 dummy loads removed
    free hclk branch, groups built: slow 480.1 against 494.8 ps, fast 287.6 against 285.9 ps
    free hclk branch, 4 delay buffers at the head: slow 480.1 against 494.8 ps, fast 287.6 against 285.9 ps

These session figures use the flow's M5 values for clock wires, so they are
lower than the ones below. One more delay buffer made the fast corner worse
and was taken out again.

Before and after
----------------

Both trees are on the same placement of the merged RTL. The first is the
flow's tree stage as it stood, with its setup repair. The second is the tree
stage with ``tree.tcl``, taken before timing repair. Arrivals are the late
ones at register clock pins, with placement parasitics and the platform's
layer values, in the full mode. Skew, insertion and slew come from
``scripts/measure/clock_skew.tcl``, ``insertion.tcl`` and ``clock_slew.tcl``,
the rest from a session that splits the ``hclk`` registers by branch.
Insertion is read with the clock ports undriven, as for the timing views, so
it differs from the arrivals.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - gated flops, mean (max), slow
     - 525.1 (565.5) ps
     - 525.1 (565.5) ps
     - --
   * - free registers, mean (max), slow
     - 562.8 (622.0) ps
     - 525.1 (580.8) ps
     - --
   * - gated flops, mean (max), fast
     - 326.1 (368.2) ps
     - 326.1 (368.2) ps
     - --
   * - free registers, mean (max), fast
     - 386.6 (446.0) ps
     - 340.0 (380.4) ps
     - --
   * - ``hclk`` skew, slow
     - 132.5 ps
     - 79.9 ps
     - 80 ps
   * - ``hclk`` skew, fast
     - not measured
     - 72.5 ps
     - 80 ps
   * - ``hclk`` insertion, slow
     - 592.5 ps
     - 551.3 ps
     - 320 ps share
   * - channel clock insertion, slow
     - 483.5 ps
     - 483.5 ps
     - 420 ps
   * - worst clock-pin slew, slow
     - 406.7 ps, 91 pins over
     - 127.4 ps, 13 pins over
     - 100 ps (SDC)

After the change, the worst slews are on leaf buffers of the gated branch
(``clkbuf_leaf_1094`` to ``1100_hclk_gated``, 112 to 127 ps) and on two group
buffers of the free branch (110 and 117 ps). The latest ``hclk``
register is the free ``u_regs.hclk_idle_threshold[2]`` at 580.8 ps.

The same script on run r1's tree (placement of commit 1463297) gave a like
result. The free registers moved from 598.2 to 575.6 ps against 576.5 ps for
the gated flops at the slow corner, and from 391.9 to 361.9 ps against
358.0 ps at the fast corner, and the worst slew on the ``hclk`` tree fell
from 341 to 118 ps.

Hold repair
-----------

The flow's tree stage was run on the new tree with ``TREE_REPAIR_HOLD = 1``,
so that ``repair.tcl`` repairs setup and then hold (15 ps margin), both
corners, placement parasitics. Setup repair ended at -44.7 ps (-6.2 ns over
the endpoints). The hold pass then logged::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -73.340 | -32989.207 | u_core.u_line_seq.u_free_response.taken_data[19]$_DFF_P_/D
          960 |       0 |    1540 |            0 |    +0.4% | -37.176 | -10113.932 | u_core.u_line_seq.u_free_response.taken_data[19]$_DFF_P_/D
         1710 |       0 |     574 |            0 |    +0.5% | -37.176 | -6980.903 | u_core.u_line_seq.u_free_response.taken_data[19]$_DFF_P_/D
         3210 |       0 |     182 |            0 |    +0.9% | -37.176 | -6950.955 | u_core.u_line_seq.u_free_response.taken_data[19]$_DFF_P_/D
         6670 |       0 |    1545 |            0 |    +1.7% | -37.176 | -6950.955 | u_core.u_line_seq.u_free_response.taken_data[19]$_DFF_P_/D

and was stopped there. The buffer column restarts at each pass, so the area
is the better measure of what was added.

.. list-table::
   :header-rows: 1

   * - hold pass
     - start, worst and total
     - end, worst and total
     - added
   * - run r1's tree
     - -70.0 ps, -4,603 ps (at 5,760 iterations)
     - -70.0 ps, -4,581 ps
     - 11,814 buffers
   * - balanced tree, first 1,710 iterations
     - -73.3 ps, -32,989 ps
     - -37.2 ps, -6,981 ps
     - +0.5% area
   * - balanced tree, next 4,960 iterations
     - -37.2 ps, -6,981 ps
     - -37.2 ps, -6,951 ps
     - +1.2% area

The pass now converges for most of the misses but not to the end. The
endpoints before repair were read with ``report_checks -path_delay min``:
1,599 miss hold at zero margin, 466 of them behind an input port (worst
-70.8 ps) and 924 between registers on ``hclk`` (worst -48.9 ps). The worst,
``u_free_response.taken_data[19]``, is an input pin register fed from
``free_rsp_ptr[19]`` through the port's input buffer, which has no other
load. Its setup slack before repair is +158.8 ps, so setup does not bind at
that endpoint. Why the
pass stops there was not found. ``TREE_REPAIR_HOLD`` therefore stays 0: the
uncapped pass in ``repair.tcl`` would keep adding buffers for as long as it
runs, and ``repair_timing -max_buffer_percent`` ends with an error (RSZ-0060)
rather than a result.

Not run, not checked
--------------------

- Every figure is a placement estimate. Nothing here was routed, and no
  figure comes from extracted parasitics.
- The flow's tree stage was run by its ORFS target on a copy of the placed
  database, not through ``make cts``, so the stage stamps were not written.
- The repaired database was not kept (the run was stopped in its hold pass),
  so the residual misses after repair were not listed. A second, capped
  repair session behaved the same (-35.5 ps, -6,248 ps, +2.5% area after
  10,000 iterations) and was stopped too.
- The shift and reduced modes were not measured on the new tree. At the
  fast corner the flow's former tree was measured by arrivals only, and the
  clock-pin slew of either tree was not measured there.
- A delay cell placed by ``insert_buffer -load_pins`` in front of each pin
  register left failing was not tried.
- The channel clock and the ``hclk`` insertion were not worked on: both
  still miss their budgets (483.5 against 420 ps, 551.3 against 320 ps).
- Clock-pin slew still misses the SDC's 100 ps on 13 pins, 11 of them on the
  gated branch, which this change does not touch.
