Partition: hclk tree insertion (trial ck1)
==========================================

Run m8's tree step left the ``hclk`` tree at 807.6 ps of insertion against
the partition's 320 ps share and 99.8 ps of skew against 80 ps, and the
channel clock at 488.2 ps against 420 ps (``make measure``, slow corner,
placement parasitics). We traced the latest and earliest ``hclk`` registers
on m8's ``4_cts.odb``, changed the tree step, and ran it once more (trial
ck1) on a copy of m8's ``3_place.odb`` (RTL of ad62432), as the ORFS target
``do-cts`` with the flow's settings at 3 threads (40 minutes, 4.2 GB). The
RTL is unchanged.

Cause
-----

On m8 the tree builder moved the ``hclk`` scan mux to the middle of its
loads (115.1, 95.6 um), 115 um from the root gate at the centre of the
partition (76.9, 173.1 um), and cloned it for the host port's 1,303 free
registers in the north-west corner. The port (153.4, 172.8 um) therefore
fed two roots through a small H-tree of its own, and the mux drove 115 um
of wire back to the gate. The tree builder also put two BUFx24 in front of
the root gate, which it takes for a macro. The latest register,
``u_chan_seq.u_cmd_queue.mfill_data_pin[22]``, sees at the slow corner
(clock ports undriven, as ``insertion.tcl`` reads them):

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - cells (ps)
     - wire (ps)
     - arrival (ps)
   * - port to scan mux
     - BUFx24, BUFx12f
     - 76.5
     - 92.3 (112 and 116 um)
     - 168.9
   * - scan mux (AO22x2, 21.5 fF, 181 ps slew out)
     - 1
     - 113.2
     - --
     - 282.1
   * - scan mux to root gate
     - two BUFx24
     - 87.7
     - 59.0 (115 um)
     - 428.8
   * - root gate (ICGx1)
     - 1
     - 33.8
     - 0.3
     - 462.9
   * - gated tree
     - BUFx24, five BUFx12f, BUFx24, BUFx12f leaf
     - 250.8
     - 94.0 (87 ps slew at the leaf)
     - 807.6

So 463 ps, more than the whole share, went before the root gate, and 246 ps
of the 807.6 ps was wire. The scan mux's slow output also gives the worst
clock-pin slew of m8, 246.2 ps at the first buffer behind it. The earliest register,
``u_core.u_meta_client.u_response.storage[6][6]`` (707.8 ps), shares the
path to the scan mux and then passes ten BUFx24 delay buffers (283 ps) at
the head of the free branch, which pad it to the gated flops.

The measurement estimates clock wires with the platform's 51 ohm/um, while
the tree step sizes the tree with M5's 19 ohm/um (``set_wire_rc -clock
-layer M5``) and the router puts clock nets on M4 and M5. With M5 values
for clock wires in the same session, the latest register of m8 reads
704.4 ps and the skew 55.2 ps (649.2 to 704.4 ps), and the path above
682.4 ps with 126 ps of wire. About 100 ps of the insertion and 45 ps of
the skew are therefore the estimate's wire values. The rest is the route
to the root gate and an eight-stage tree.

Fix
---

- ``flow/cmp_partition/trunk.tcl`` (``PRE_CTS_TCL``, after
  ``flow/common/tree.tcl``) places each root gate at the centre of its
  registers with its muxes beside it (``hclk``: the scan mux; channel: the
  scan mux and the glitch-free mux), legalizes, and holds these cells FIRM
  through the tree builder, which neither moves nor clones a fixed cell.
  The ``hclk`` port then drives 76 um of wire straight to the scan mux, and
  the tree builder skips the port net.
- ``clock.tcl`` releases the cells and removes the two buffers between the
  ``hclk`` scan mux and the root gate before ``tree.tcl`` balances the
  free branch.
- ``tree.tcl`` pads the free branch leaf by leaf. With no clone, one branch
  reaches both the host port's row and the east column, and its leaves
  spread over about 110 ps (M5 values). The head chain is cut until the
  latest leaf meets the gated flops' mean, and each earlier leaf gets
  BUFx24 delay buffers in front of it (131 in front of 65 of 75 leaves).
- ``CTS_ARGS`` is unchanged. The gated tree keeps its eight stages.

Lines of the tree step::

    trunk: u_clock_ctrl.u_hclk_gate.u_icg and u_clock_ctrl.u_hclk_scan_mux.u_mux at 77.3 179.4 um, the centre of 31195 registers
    [WARNING CTS-0041] Net "hclk" has 1 sinks. Skipping...
    hclk root gate: removing 2 buffers ahead of it: clkbuf_1_0__f_hclk_free clkbuf_0_hclk_free
    free hclk branch, leaves: 75 leaves, latest 85.7 ps after the gated mean (slow), 29.5 ps a delay buffer, 2 cut from the head, 131 added in front of 65 leaves
    free hclk branch, 1 delay buffers at the head, leaves padded: slow 437.5 against 441.1 ps, fast 262.5 against 251.6 ps
        final |      16 |    1410 |        3 |      0 |     0 |    +0.0% |  -71.891 |   -18643.4 |   -19859.3 |    465 | chan_rate
    channel input lines, before: 0 cells, hold -405.1 ps (131 under the margin), setup 375.8 ps (slow, 0 failing)
    hold repair call 3: worst -13.8 ps, total -274.1 ps

Before and after
----------------

Both databases are the tree step's ``4_cts.odb`` on the same placement.
Insertion, skew and slew come from ``scripts/measure/insertion.tcl``,
``clock_skew.tcl`` and ``clock_slew.tcl`` as ``make measure`` calls them
(full mode, placement parasitics with the platform's values); the M5 rows
from a session of our own that reads the same arrivals with M5 values for
clock wires. Setup and hold are the tree step's own lines.

.. list-table::
   :header-rows: 1

   * - figure
     - m8
     - ck1
     - limit
   * - ``hclk`` insertion, slow
     - 807.6 ps
     - 516.6 ps
     - 320 ps share
   * - ``hclk`` insertion, slow, M5 values
     - 704.4 ps
     - 437.1 ps
     - 320 ps share
   * - channel clock insertion, slow (``ch_fast``, ``ch_slow``)
     - 488.2, 487.8 ps
     - 409.3, 408.8 ps
     - 420 ps
   * - ``hclk`` skew, slow
     - 99.8 ps
     - 127.7 ps
     - 80 ps
   * - ``hclk`` skew, slow, M5 values
     - 55.2 ps (late arrivals)
     - 98.7 ps (late arrivals)
     - 80 ps
   * - ``hclk`` skew, fast
     - 107.9 ps
     - 93.8 ps
     - 80 ps
   * - clock-pin slew, slow
     - 246.2 ps, 12 pins over
     - 120.5 ps, 5 pins over
     - 100 ps (SDC)
   * - clock buffers and delay cells on clock nets
     - 1,981
     - 2,121 (131 of them leaf delay buffers)
     - --
   * - setup after the tree's repair, slow
     - -101.4 ps, 616 endpoints
     - -71.9 ps, 465 endpoints
     - 0
   * - hold endpoints before the hold repair, last hold call
     - 16,451, -40.3 ps (total -3,608.7 ps)
     - 14,132, -13.8 ps (total -274.1 ps)
     - 0
   * - channel input lines, hold need before them
     - 1,200 cells, -466.4 ps
     - 1,054 cells, -405.1 ps
     - --
   * - cells after the step (legalizer's count), instances named ``hold*``
     - 228,968, 20,593
     - 225,124, 16,798
     - --

Last lines of the scripts on ck1::

    FAIL cmp_partition insertion: hclk 516.6 ps against 320 ps (slow corner, mode full)
    FAIL cmp_partition skew: worst skew 127.7 ps on hclk (slow corner, mode full) against 80 ps
    FAIL cmp_partition clock_slew: 5 pins over their limit, worst clock-pin slew 120.5 ps at clknet_3_7_0_hclk_free_regs_group_53496/A (slow corner, mode full)

The channel clock now meets its 420 ps, and its shorter insertion cut the
channel inputs' hold need by 61 ps. The ``hclk`` insertion is 291 ps
shorter but still misses its share: the gated tree alone takes about 300 ps
with M5 values and 345 ps with the platform's, eight stages over
154 x 346 um. The gated flops now spread over 61 ps (424.4 to 485.1 ps,
platform's values), and the skew comes from the free branch, whose two ends
are both registers of the host port: ``u_host_port.u_request.storage[0][62]``
late (545.7 ps) and ``storage[3][305]`` early (418.0 ps). Two faults of the
new leaf padding show there:

- ``tree.tcl`` pads only leaf nets, those that drive no buffer. The net of
  ``clkbuf_leaf_12_hclk_free_regs`` drives 19 registers and one buffer, so
  it was not padded, yet took the cut of two delay buffers at the head.
  With M5 values its registers arrive 52 ps before the gated flops' first
  (338.4 against 390.2 ps).
- The padding is sized with M5 values. The far leaves in the north-west
  corner hang on long wires from the centre and read later with the
  platform's 51 ohm/um.

Not run, not checked
--------------------

- Only the tree step ran. Nothing was routed, and every figure is a
  placement estimate. The figures with M5 values come from our own session,
  not from the project's scripts.
- ``make measure`` was not run whole. The scripts ran in the full mode at
  both corners for skew, at the slow corner for insertion (and in the
  reduced mode), and at the slow corner for clock slew. The shift mode, the
  SLVT share and utilization were not measured.
- The tree step ran through the ORFS target, not ``make cts``, so no stage
  stamp was written. Three shorter sessions (the tree builder and the hooks
  up to the repair, on copies of the same placement) tried the placement
  of the root cells before the trial. The first was stopped once it showed
  that the tree builder moves and clones cells that are not fixed.
- The gated tree's depth was not worked on. The ``hclk`` share needs a
  shallower tree (a pre-placed trunk with ``-clk_nets``, larger leaf
  clusters) or a larger share than 320 ps for a partition of this size.
- Since the trial, ``tree.tcl`` pads a net that drives registers and a
  buffer at its register pins. That change was run only once, as
  ``tree.tcl`` again on ck1's own tree at the slow corner (the 19 registers
  of ``clkbuf_leaf_12_hclk_free_regs`` then sat behind two delay buffers),
  which checks the code but gives no figure for a new tree. The free
  branch would also be shorter with a root of its own near the host port's
  row (a clone of the scan mux placed by the flow, fed over a buffered
  trunk from the port). Which wire estimate stands for the route is open
  until a routed database is measured.
- The trial's ``4_cts.odb`` (``build/flow/results/asap7/cmp_partition/ck1``)
  was not taken on to the global route, and no views were written from it.
