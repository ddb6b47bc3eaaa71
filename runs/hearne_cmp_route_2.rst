Top: scan chain ends and global route on the spread partition pins
===================================================================

This run took the top onto the views of a new partition run from the
current RTL, whose east-edge pins are spread over three quarters of the
height (design review S8). It closes the scan outputs in shift, shows that
the M6 overflow of the first top route is gone with the spread pins, and
builds the top's tree on the partition's clock-tree views. The tree step
and the global route were stopped to leave the machine's memory to the
partition's detailed routing, so nothing was routed in detail and no
database past placement was written. Every figure rests on partition views
and on the typical-only SRAM models, so all of them are estimates.

Views
-----

Both view sets come from the same partition run, at the commit of this
branch, written with ``make abstract`` (one session a corner, about
1 minute and 1.9 GB each from ``3_place``, 3 minutes and 2.5 GB each from
``4_cts``).

.. list-table::
   :header-rows: 1

   * - views
     - command
     - hclk clock tree path, slow (ps)
     - used for
   * - placement (``3_place``)
     - ``make abstract ABSTRACT_SOURCE=3_place``
     - 1,751 to 103,858
     - top placement (``VARIANT=base``), the scan check, the global route
   * - clock tree (``4_cts``)
     - ``make abstract VARIANT=cts ABSTRACT_SOURCE=4_cts``
     - 414 to 564 (268 to 415 fast)
     - top placement and tree (``VARIANT=tree PARTITION_VARIANT=cts``)

The placement views carry the partition's unbuffered clock nets, so they
serve only for placement and congestion. The tree's views give the channel
clock 531 to 601 ps at the slow corner. The pin shapes of the two LEFs are
the same; the tree's LEF adds the SLVT implant layers.

Scan chain ends
---------------

On the first top ``scan_out`` missed its 5 ns in shift by up to 1,886 ps,
because every chain reached its pin from a lockup latch, which opens on the
falling edge. ``scan.tcl`` now ends each chain on a rising-edge flop:

- Chains 8 and 9 lose the tail latch that the stitcher puts after their
  last flop. The wire from the last flop, up to 770 um from the pin, gets a
  repeater in every channel it crosses and a port buffer beside the pin.
- Chains 0 to 7 get one scan flop (``scan_end_<i>``) beside their pin, on
  the ring clock root, which carries ``scan_clk`` in shift. The hclk root
  would have had to stretch its tree from the centre column to the west
  edge. The flop's D is tied low, so with ``scan_en`` at 0 it takes no data
  from the partitions' clocks. The 1.26 mm wire from ``u_part7`` gets a
  repeater in every channel, two beside the centre column, and the port
  buffer goes back beside the pin.

The stitcher's lines in the placement log::

    scan: chain 0 has 4616 flops
    scan: chain 1 has 4617 flops
    scan: 9233 flops in 2 chains, 3 lockup latches
    scan: 2 tail lockup latches removed
    scan: scan_out[0] leaves from scan_end_0
    ...
    scan: 72 repeaters on the wires to scan_out

The chain trace of ``tests/scan/run`` now holds every chain through the
partitions to end in the flop that the log names, right after ``u_part7``,
and subtracts the removed tails from the latch count. It fails on a log
without the ``leaves from`` lines (8 chains) and on one without the tail
line (1 latch traced against 3). On the placed top all ten chains shift
(``tests/scan/run --level hearne_cmp``, 685 s to build, 451 s to simulate)::

    PASS hearne_cmp chain 0: 36769 flops, 73538 bits out of 110307 shift cycles
    PASS hearne_cmp chain 8: 4616 flops, 9232 bits out of 110307 shift cycles
    scan_shift: 10 passed, 0 failed

The plan check (``make check-floorplan``) first failed on the new tails,
since a chain net that feeds functional buffers and a repeater looked like
a branch. It now follows the one buffer tree that reaches a scan hop, passes
the placed top (17 of 17) and fails on a copy whose chain 8 forks into two
such trees (``tests/cases/plan_check/break_chain_end.tcl``).

.. list-table::
   :header-rows: 1

   * - shift, placed top, ideal clocks (ps)
     - first top
     - placement views
     - tree views
   * - setup, ``scan_out[0]`` to ``[7]``
     - -1,886 worst (``[7]``)
     - +4,866 to +4,871
     - +4,866 to +4,871
   * - setup, ``scan_out[8]`` and ``[9]``
     - -756 and -727
     - +4,094 and +4,083
     - +4,094 and +4,083
   * - hold, ``scan_out`` (fast)
     - --
     - +33.1 worst
     - +33.2 worst
   * - setup, ``u_part7/scan_out[i]`` into ``scan_end_<i>``
     - --
     - +3,823 worst
     - -947 to -1,264 (chains 0 to 6), +3,499 (chain 7)

The last row is a view fault that the pending list already holds
(``hearne_cmp_shift_views``): in shift the top times the partition's scan
outputs by their functional arcs. The tree's views give chains 0 to 6 an
arc from the falling edge of hclk, so the timer allows 0.5 ns from 9.5 ns to
the next edge of ``scan_clk``. In the device the partition's tail latch is
on ``scan_clk`` and has half a cycle. The links between partitions show the
same fault (``u_part3/scan_out[5]`` to ``u_part4/scan_in[5]``, -133 ps).
The placement views give ``u_part7/scan_out[7]`` a delay of -221 ps from
the falling edge of ``ring_clk`` and the tree's views +102.5 ps, so the
negative arc of the first top belonged to the placement views' unbuffered
clock nets.

Placement
---------

.. list-table::
   :header-rows: 1

   * - placed top, slow setup and fast hold (ps)
     - placement views
     - tree views
   * - setup WNS, full and reduced
     - -2,084.7 (``u_part7/mfill_req_valid``)
     - -327.4 (``u_bank4.mfill_req_data[54]``)
   * - setup TNS, full
     - -5,100,441
     - -216,355
   * - setup WNS, shift
     - -7,573.5 (``u_part7/ring_rst_n``)
     - -6,007.5 (``u_part7/ring_rst_n``)
   * - hold WNS, all modes
     - -1,685.3
     - -63.9
   * - core cells (synthesis: 53,955)
     - 66,689, 0% SLVT
     - 66,480, 0% SLVT

With the placement views the worst setup is still the partition's input
arc at ``mfill_req_valid``. The shift figures are the reset and ring inputs
of the partitions, which the views time against functional clock pins with
the 5 ns input delay of ``scan_clk``.

Global route
------------

We routed the placed top (placement views, no tree) globally with the
obstructions and layer adjustments of ``route.tcl`` (0.25 on M2 to M5, 0.1
on M6 and M7) and 30 rip-up rounds. M6 is the only horizontal layer over
the partitions::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal    6096242       4795122          21.34%
    M7         Vertical     12218760      10794162          11.66%

The router's pin access took about 20 minutes. The route was stopped in its
16th round, with no database written, when the partition's detailed routing
needed the memory (peak 4.9 GB, one thread). The congestion reports of
rounds 5, 10 and 15 give:

.. list-table::
   :header-rows: 1

   * - overflowing edges after round
     - first top (pins in 32 um, after the tree)
     - spread pins (placed top)
   * - 5
     - 134,347 on M6, 188,723 in all
     - over 10,000 (the report stops at 10,000 entries, 10,355 overflow)
   * - 10
     - --
     - 1,640
   * - 15
     - --
     - 9

All the overflow is horizontal and lies over ``u_part2`` to ``u_part5``,
where the wires of three partitions cross the partition next to the column.
After round 10 it was a few long wires (``mfill_req_data``,
``meta_rsp_fields``, ``mfill_req_sector``) that ran one track short along a
row over one partition. After round 15 nine edges were left, on four
``mfill_req_data`` bits and four nets of the top's own logic. The spread
pins therefore cure the M6 overflow, and no change was made in
``route.tcl``. Whether the last edges clear, and what the tree and its hold
buffers in the edge strips add, is not known, since no database with a tree
was routed.

Clock tree
----------

The tree step ran on the top placed with the tree's views and was stopped
after 35 minutes in its hold repair, for the same reason, with no database
written. Its own lines::

    tree: partition pins 494.1 to 510.8 ps
    tree: hclk trunk with 42 delay stages
    clock: round 2, fast corner, partition flops 643.3 ps, top registers 648.8 ps, stage 13.3 ps

.. list-table::
   :header-rows: 1

   * - hclk, placement parasitics (ps)
     - first top (older views)
     - this run
     - limit
   * - partition pins, slow, min to max
     - 497.5 to 522.6
     - 494.1 to 510.8
     - 40 ps spread
   * - latest partition flop, slow (pin plus the view's 564.3)
     - 1,224.8
     - 1,075.1
     - 600
   * - top registers less partition flops, fast, mean
     - +14.4
     - +5.5
     - about 0

The trunk meets the top's 40 ps share of the skew at the partition pins
(16.7 ps). The insertion to the latest partition flop is a sum of the pin
arrival and the view's maximum, not a timed figure. The top registers were
not measured at the slow corner, since the step's report did not run.

Setup repair on the worst path took it from -746.6 to -334.9 ps
(``u_part7/mfill_req_sector[8]``, 4,580 endpoints). Hold repair found 7,187
endpoints, worst -436.7 ps and TNS -518,799 ps at the fast corner, nearly
all on the partitions' ``chan_rd_data`` pins. The tree's view asks 255 to
264 ps of hold at those pins, because the channel clock reaches the
partition's registers some 300 ps after its pin at the fast corner, while
the top's channel inputs, with a minimum input delay of 0, arrive at the
pin within tens of picoseconds. After 9,200 rounds and 15,792 buffers the
worst was -301.5 ps. Buffering 1,024 inputs by some 300 ps each in the
3 um south strip does not close this. The channel ports' hold budget has to
count the partition's own channel clock latency, or the partition's
channel clock insertion has to fall to its share (``cmp_partition_insertion``).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step, tree's views, 2 threads
     - time
     - peak memory
   * - synthesis
     - 1 min 50 s
     - 1.5 GB
   * - floorplan
     - 4 min
     - 1.1 GB
   * - placement to global placement, with scan
     - 6 min 50 s
     - 3.5 GB
   * - repair and detailed placement
     - 4 min 20 s
     - 2.3 GB
   * - tree and repair, stopped
     - 35 min
     - 3.8 GB or more
   * - global route, 1 thread, stopped
     - 41 min
     - 4.9 GB or more
   * - scan shift of every chain, 1 thread
     - 19 min
     - not measured

What failed or was not run
--------------------------

- No database with a tree was written, and the top was not routed
  globally with its tree, nor in detail. Fill, GDS, the routed picture,
  DRC and the route time are not known. The picture in ``runs/`` is the
  placed top with the tree's views.
- The global route of the placed top ended in round 16 with 9 overflowing
  edges after round 15, so its last state is not known.
- The hold repair of the tree step did not converge on the channel inputs
  (above). A tree step with it will take well over an hour.
- The chain-end flops' input paths fail in shift on the tree's views
  (-1,264 ps worst) through the view fault of ``hearne_cmp_shift_views``.
- Shift timing of the chain ends rests on ideal clocks; the ring root's
  branch to the west edge was not built.
- The scan shift ran on the top placed with the placement views; the
  partitions entered it as their shift cones.
