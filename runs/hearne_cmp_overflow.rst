Top: global-route overflow over u_part3
=======================================

Top t6 ended its global route with 146 overflowing edges (M4 144, M6 2),
144 of them in one gcell row at y 276.45 um from x 581 to 652 um, over the
north of ``u_part3`` (runs: Top t6). The top may not route M1 to M5 over a
partition, so an M4 overflow there needed an explanation. This record finds
the cause in the router's capacity model and changes how the top reads the
partition's abstract. It was judged on t6's tree database and r6's views,
with the global route of ``make grt-overflow``.

Cause
-----

The four nets in the overflowing row are metadata fill traffic of the far
partitions that crosses ``u_part3`` between repeaters in the two channels
beside it (x 498 and 657 um): bank 2's writeback word to
``u_part2/mfill_req_data[63]`` and the fill words
``u_part1/mfill_rsp_data[2]``, ``[19]`` and ``u_part0/mfill_rsp_data[29]``.
No relay flop, hold buffer, clock net or pin of ``u_part3`` is among them.
Over ``u_part3`` every horizontal track the top may use is on M6, and 691
nets cross it there, 579 of them driven by ``u_part0`` to ``u_part2`` or by
banks 0 to 2.

The global router's own grid (``dbGCellGrid`` of ``5_1_grt.odb``) shows
what M6 offered them. A gcell has 9 M6 tracks, of which the router counted
8 in the channels but 3 over every partition, including the south of
``u_part0``, where no strap, obstruction or wire is near. The reduction
comes from the partition's abstract, not from the top:

- With the abstract's M5 obstruction removed, M6 over the partitions keeps
  8 tracks. With ``route.tcl``'s obstructions removed and the abstract kept,
  it keeps 3.
- OpenROAD's global router treats a layer whose default via is wider than
  0.8 of its pitch as a transition layer and halves its capacity over every
  gcell that a macro obstructs on the layer below
  (``GlobalRouter::adjustTransitionLayers``), to leave room for the wide
  vias. M6 is such a layer, since the M6 pad of VIA67 is 54 nm long against
  a 64 nm pitch, and the abstract obstructs M5 over the whole partition, so
  9 tracks became 4, and 3 after the top's 10% layer adjustment. Over a
  partition the top's wires change layer only between M6 and M7, as in the
  channels, where M6 is not halved, and the pad is no wider than the wire
  across the tracks. The halving therefore only takes tracks away.

With 3 tracks a gcell, the rows over ``u_part3`` between y 190 and 280 um
had 0 to 2 M6 tracks left after routing, and 152 of the 616 rows none. The
router lifted wires out of the band of east-edge pins, and t5's worst path
through the edge strips on M2 and M3 (runs: Top t5) is likely the same
effect. The last 2D overflow sat in
one row, and layer assignment gave the surplus wire to M4, the other
horizontal layer, which has no capacity over a partition. The M4 figure is
therefore M6's shortage, and ``net12809`` was given an 82 um M4 guide
straight through ``u_part3``'s obstruction.

The power grid is not the cause. The die's M6 straps (0.288 um pairs on a
5.4 um pitch) take the same tracks in t6 and in the present grid, whose
changes (M5 in the channels, M8 and M9, the SRAM grids and the north
strip's M6 pair) do not reach ``u_part3``. The fill relays of
``relay.tcl`` stand in the channels and leave the wires over ``u_part3`` as
many, so the spot would recur on the present flow without the fix below.

Fix
---

- ``flow/hearne_cmp/partition_view.tcl`` writes the partition's abstract
  without its M5 obstruction into ``build/hearne_cmp/``, and the top reads
  that view (``config.mk``, with a Makefile rule ahead of synthesis). It
  fails when the abstract has no M5 obstruction.
- ``flow/hearne_cmp/route.tcl`` then closes M5 over each partition with its
  signal obstructions, which the router does not count as a macro's. On M5
  they leave only the signal pin shapes open, as the abstract did, and no
  opening at the supply straps. It stops when a partition's master still
  obstructs M5, which means the database was read from the abstract itself.
- ``scripts/check_plan.tcl`` accepts M5 closed by routing obstructions at
  the top: at stage 5 and later it requires obstructions over 99% of every
  partition's area and fails on t6's converted tree database read as
  stage 5, where ``route.tcl`` has not run.

The hand-off abstract is unchanged. t6's ``4_cts.odb`` was brought onto the
view by a one-off session that swapped the partition master for the view's
and wrote the database into ``build/flow/results/asap7/hearne_cmp/ov``. A new
top run takes the view from synthesis on.

Results
-------

Global route of ``make grt-overflow LEVEL=hearne_cmp VARIANT=ov
PARTITION_VARIANT=r6 NUM_CORES=4`` (20 extra iterations allowed,
global-route parasitics, flow's own timing). This run still left 100 nm
openings around the partitions' M5 pins, the rule of the other layers.
``route.tcl`` now leaves only the pin shapes open on M5. With it, pin
access again finds every pin, and the same global route in a session
without timing (no Liberty read, so no net is routed as critical, 4 threads,
4.1 GB) ends with no overflow after 2 extra iterations and 1,468,544 um of
wire. The flow's own step with timing was not repeated on it, since the
machine had no memory to spare for it.

.. list-table::
   :header-rows: 1

   * - figure
     - t6
     - ov
   * - overflowing edges
     - 146 (M4 144, M6 2), 144 at y 276.45 um, x 581 to 652 um
     - none
   * - M6 resources after derating
     - 4,795,122
     - 10,570,022
   * - free M6 tracks in the column at x 600 um, before and after routing
     - 1,521 and 793 (152 of 616 rows full)
     - 4,208 and 3,398 (9 rows full)
   * - guides on M2 / M3 / M4 / M5 (um)
     - 389,929 / 414,287 / 178,872 / 225,088
     - 368,057 / 330,142 / 141,538 / 157,894
   * - guides on M6 / M7 (um)
     - 585,228 / 70,979
     - 630,566 / 37,660
   * - guides on M2 to M5 inside a partition (um)
     - 82.1 on M4 (``u_part3``), 0.6 on M5
     - none
   * - total wire length (um)
     - 1,642,259
     - 1,468,394
   * - extra iterations run
     - 20
     - 3
   * - global route time
     - 35 min 18 s
     - 1 min 23 s
   * - setup, slow corner, full
     - -697.4 ps
     - -249.3 ps
   * - hold, fast corner
     - -68.5 ps
     - -74.7 ps

The router's last table in t6::

    M4             1891851        248140           13.12%             1 /  0 / 144
    M5             1859201        349218           18.78%             0 /  0 /  0
    M6             4795122       1013427           21.13%             1 /  0 /  2
    M7            10794162        121863            1.13%             0 /  0 /  0
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%

and in this run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M2             1947506        297753           15.29%             0 /  0 /  0
    M3             2434172        394993           16.23%             0 /  0 /  0
    M4             1891851        191357           10.11%             0 /  0 /  0
    M5             1862842        234858           12.61%             0 /  0 /  0
    M6            10570022       1098301           10.39%             0 /  0 /  0
    M7            10794162         65035            0.60%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total         29500555       2282297            7.74%             0 /  0 /  0

Not run or not checked
----------------------

- No detailed route, fill, GDS or sign-off check was run on the result.
  Whether the detailed router reaches the partitions' M5 pins as before, now
  that the pins sit in openings of block obstructions instead of inside the
  abstract's obstruction, is known only from pin access: no pin is left
  without an access point, and the valid via access points on macro pins
  rose from 8,950 to 16,116, since pin access judges a pin against its
  master alone. A via onto an M5 pin would meet the obstruction around it,
  which only the detailed router will show.
- The timing figures are the flow's, on global-route parasitics and the
  partition's tree views, so they are estimates. The paths behind the new
  worst setup slack were not looked at.
- Sign-off reads the hand-off abstract (``signoff/hearne_cmp.common.toml``)
  while the top's database holds the view. Whether any sign-off check
  compares the two has not been tried.
- The present flow (new grid, SRAM pair spacing, relay stage) was not placed
  or routed here, so the statement that the spot would recur rests on the
  reasoning above.
- By the same rule M5 is halved over the SRAMs, whose abstracts obstruct
  M1 to M4 (4 of 12 M5 tracks a gcell left over bank 0's data SRAM). The
  top uses M5 there, and that case was left as it is.
