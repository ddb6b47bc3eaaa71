Top: clock tree and first global route
======================================

The top was taken from its placement (second top, ``hearne_cmp_placement``)
through the clock tree, timing repair and a global route. The partition
views of that placement came from an unbuilt tree and gave the ``hclk`` pin
a maximum clock tree path of 92 ns at the slow corner, so new views were
written from the partition's first clock tree (``4_cts.odb``, one session a
corner). Every figure here rests on those views, on the typical-only SRAM
models and on placement parasitics with clock wires estimated on M5, so all
of them are estimates. Detailed routing, fill and GDS were not reached.

Clock tree
----------

The stock tree builder drew ``hclk`` as an H-tree folded back on itself
along the row, took 760 s over it, and then delayed the partitions' pins to
the top registers' latency::

    [INFO CTS-0033] Balancing latency for clock hclk
    [INFO CTS-0036]  inserted 74 delay buffers

The partition pins arrived at 809 to 932 ps and the top registers at 1,650
ps (slow corner). The trunk to the partition pins is now built by
``tree.tcl``: two stages down the column from the port, a root at the height
of the pins, and a spine to each side with a BUFx24 in every channel, each
feeding a BUFx12 tap beside its partition's pin. Taps were needed because
the pin's 16 fF on the spine slowed each following stage from 95 to 136 ps.
Delay stages on the nearer taps line the pins up::

    tree: round 0, partition pins 230.5 to 507.8 ps, stage 30.0 ps, 33 delay stages added
    tree: round 1, partition pins 456.6 to 506.9 ps, stage 25.7 ps, 9 delay stages added
    tree: partition pins 497.6 to 513.0 ps

The tree builder then gets only ``hclk_root``, ``ring_clk`` and
``ring_clk_root`` (``CTS_ARGS``) and takes 13 s. ``clock.tcl`` puts the
SRAMs back on register leaves and pads the scan mux's ``hclk`` input until
the top registers' mean arrival meets the partitions' mean flop arrival
(pin arrival plus the view's mean clock tree path).

We first struck that balance at the slow corner. The top registers then sat
167 ps ahead of the partition flops at the fast corner, and since the host
ports' budgets count from the top registers' mean, about 2,600 host inputs
missed hold at the partition pins by up to 206 ps, too many to buffer in
the 3 um edge strips. The balance is now struck at the fast corner (29 delay
stages), which leaves the top registers 341 ps after the partition flops at
the slow corner.

.. list-table::
   :header-rows: 1

   * - ``hclk`` after repair, full mode (ps)
     - slow
     - fast
     - limit
   * - partition pins, min to max
     - 497.5 to 522.6
     - 283.5 to 327.5
     - 40 ps spread (top share)
   * - partition pins, mean (top share of insertion)
     - 509.5
     - 303.3
     - 260
   * - partition flops, mean (view clock tree path 519 to 702 slow, 333 to 507 fast)
     - 1,120.0
     - 723.6
     - --
   * - insertion to the latest partition flop
     - 1,224.8
     - 834.9
     - 600
   * - top registers, min, mean, max (7,427)
     - 1,430.9, 1,460.8, 1,629.3
     - 716.2, 738.0, 849.7
     - --
   * - top registers less partition flops, mean
     - +340.8
     - +14.4
     - about 0
   * - SRAM clock pins, min to max
     - 1,455.3 to 1,551.7
     - 730.2 to 812.3
     - --

The top's share of the insertion delay is missed by a factor of two. The
farthest pins are 552 um from the column and 170 um below the port, and with
buffers only in the channels each 164 um spine stage costs about 95 ps. The
partition's own tree (519 to 702 ps) is twice its 320 ps share, so the
600 ps insertion target is out of reach at this level as long as it stands.
The top registers spread over 198 ps, which the tree builder left.

Repair
------

A repair over all 5,682 violating setup endpoints spent 25 minutes on
``scan_out[6]`` at -1,804 ps and gained 12% of the endpoint TNS, so setup is
now repaired on the worst path alone and hold in full::

    final |       2 |     632 |        0 |      0 |     0 |    +0.0% | -1804.297 |  -488621.9 |  -894244.1 |   5665 | scan_out[6]
    final |     176 |    7775 |            0 |    +0.2% | -33.481 | -3766.739 | u_part0/host_req_data[38]
    [INFO RSZ-0032] Inserted 7775 hold buffers.

.. list-table::
   :header-rows: 1

   * - after the tree (ps)
     - before repair
     - after repair
   * - setup WNS, slow, full and reduced
     - -1,986.4
     - -1,804.3
   * - setup TNS, slow, full
     - -912,135
     - -993,499
   * - hold WNS, slow, full and reduced
     - -367.0
     - -5.1
   * - hold WNS, fast, full and reduced
     - -203.1
     - -24.1
   * - setup WNS, slow, shift
     - --
     - -6,562.5
   * - hold WNS, slow and fast, shift
     - --
     - -468.5 and -312.5
   * - core cells, SLVT
     - 58,960, 0%
     - 66,733, 0.9%

The worst setup paths are not the tree's:

- ``scan_out[*]`` (-1,804 ps): the 1 ns bound on the scan outputs in the
  functional modes starts at the partition's own clock pin and includes its
  internal latency and 1.4 mm of wire to the west edge.
- ``u_part0/mfill_req_valid`` and ``meta_rsp_fields`` (-664 ps): the
  partition's input setup in its view, which is being fixed inside the
  partition, plus the 341 ps by which the top registers follow.
- ``u_free_list.op_ptr`` (-794 ps before repair): 1.5 ns of logic and wire
  from a free-list slot register at the far end of the die.

Global routing
--------------

``route.tcl`` puts a signal obstruction on M1 to M5 over each partition's
0.756 um edge strip, which its abstract leaves open (40 obstructions). A
global route of the tree's database with the platform's 0.25 on every layer
overflowed on M6, with M7 almost unused::

    M2             1958963        226636           11.57%             4 /  0 / 27175
    M4             1892015        258025           13.64%             9 /  0 / 86821
    M6             4417476       1043264           23.62%             6 /  0 / 176843
    M7             8264166         89215            1.08%             1 /  3 / 76
    Total         20825993       2208333           10.60%            21 /  7 / 290998

The overflow lies between y = 80 and 260 um. Each partition has 336 of its
east-edge M4 pins between y = 155 and 188 um, and over the partitions M6 is
the only horizontal layer the top may use, so up to 1,344 wires per side
meet the column in one band of about 500 M6 tracks. An adjustment of 0.1 on
M6 and M7 lowered M6 overflow to 134,347 edges (total 188,723) after five
rip-up rounds, not enough for detailed routing. The cure is in the
partition's pin plan: its east-edge pins must spread over most of its
345.6 um height. No top setting can add horizontal tracks over the
partitions.

.. list-table::
   :header-rows: 1

   * - global route, 5 rounds
     - 0.25 on M2 to M7
     - 0.1 on M6 and M7
   * - M6 overflow (edges)
     - 176,843
     - 134,347
   * - M4 overflow
     - 86,821
     - 44,746
   * - total overflow
     - 290,998
     - 188,723
   * - wire length
     - 1,395,114 um
     - 1,546,053 um

What failed or was not run
--------------------------

- The flow's global route on the repaired tree (``do-5_1_grt``, 0.1 on M6
  and M7, 30 rip-up rounds) was ended by signal 9 in its 12th round after
  31 minutes (peak 5.3 GB), with no database written. Detailed routing,
  fill, GDS, the layout sign-off group and the routed picture were not
  reached.
- The repair was run once from the tree's snapshot
  (``4_1_pre_repair_hold_setup.odb``) with the lines of ``clock.tcl``, to
  save the rebuild of the tree. The flow runs them in one session.
- The shift-mode tree lines of ``report_stage.tcl`` give the partitions'
  ``hclk`` pins, not their ``scan_clk`` pins.
- Skew and latency are read from one session with both corners (late at the
  slow corner, early at the fast one), not one corner per session as
  sign-off reads them.
