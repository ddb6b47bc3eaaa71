Partition run m8: the present RTL to its global route
=====================================================

Run m8 takes the partition's present RTL (the third round of RTL changes,
main at 5075ac5, whose RTL is that of ad62432) from its placement
(``make place VARIANT=m8``, runs: partition RTL timing, the landed RTL
placed) through the tree step, the views for the top, the route stage and
the final steps. The worktree's synthesis stamp did not match, so the tree
step ran through the stage script with the arguments of ``make cts`` (8
threads), and the route stage's steps as ORFS targets, as for run r6.

Tree step
---------

The step took 29 minutes (4.1 GB)::

    repair_timing -setup: final WNS -101.4 ps, 616 endpoints (1,753 cells resized, 902 of them to another threshold voltage)
    hold repair call 1: worst -40.3 ps, total -3608.7 ps   (16,948 buffers)
    hold end buffers, round 1: 35
    channel input lines, after the hold repair, round 1, 2 cells added or removed, legalized: 1200 cells, hold 30.7 ps (0 under the margin), setup 41.9 ps (slow, 0 failing)

228,968 cells after the step, against r6's 229,012 with 20,328 hold
buffers. Setup after the tree's repair reads -101.4 ps against r6's
-61.8 ps. The partition's views for the top were written from this
database, one session a corner (``make abstract VARIANT=m8
ABSTRACT_SOURCE=4_cts``).

Global route
------------

The flow's global route stopped after 30 rip-up rounds and 50 minutes with
GRT-0116 (no database but ``5_1_grt-failed.odb``)::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      1225751    850426   69.38%    5 / 1 /  814
    M3      1842501   1411835   76.63%    1 / 8 / 1377
    M4      1404190    723521   51.53%    5 / 0 / 1078
    M5      1359644    647324   47.61%    0 / 7 / 1021
    Total   5832086   3633106   62.30%   11 / 16 / 4290

The overflow did not fall after the fifth round. All but a few of the 1,903
report entries lie in the north-west corner, x 0 to 80 um and y 320 to
345 um, where the host request pins enter; their nets are host request
lines, the host port's logic, ``scan_en`` tree nets and hclk leaves. Cell
area in that corner, from the tree step's databases (``4_cts.odb``)::

    region x 0-80, y 315-346 um     m8: 16,438 cells, 80.3% of the box   r6: 15,625 cells, 77.2%
      u_core.u_host_port            m8: 731.2 um2                        r6: 658.5 um2
      hold buffers                  m8: 431.9 um2                        r6: 374.3 um2
    region x 0-80, y 280-315 um     m8: 67.5%                            r6: 69.5%
    region x 80-154, y 315-346 um   m8: 66.1%                            r6: 72.1%

The corner holds the host port and the hold buffers of the host inputs at
about 80% against the placement density of 0.62, and m8's placement packed
some 70 um2 more of the host port into it than r6's. The cure belongs to the
placement (a partial blockage or padding there, or the host pins spread
wider along the north edge); it was not tried, since a new placement and
tree step would not have left time for the detailed route in this session.

To reach a first routed layout all the same, the stage ran again as
``flow/cmp_partition/global_route_overflow.tcl``: the flow's global route
with ``-allow_congestion`` on the first and every incremental route
(``ROUTE_ALLOW_CONGESTION=1`` in ``grt.tcl`` and ``grt_shift.tcl``) and ten
rip-up rounds. It ended with 3,757 overflowing edges at the same place.
The stage took 89 minutes, most of them in ``grt.tcl``'s hold repair, which
went through 1,883 endpoints twice and left the worst where it was::

    grt repair, before (full mode): setup worst -338.2 ps, total -72355.7 ps, 1173 endpoints; hold worst -44.3 ps, total -6320.7 ps, 364 endpoints
    grt repair, after the design repair (full mode): setup worst -311.8 ps, total -51379.8 ps, 798 endpoints; hold worst -44.1 ps, total -6282.9 ps, 363 endpoints
    grt repair, after the setup repair (full mode): setup worst -266.4 ps, total -33511.0 ps, 596 endpoints; hold worst -44.1 ps, total -6305.2 ps, 366 endpoints
    grt hold repair, full mode, call 1: worst -44.1 ps, total -3011.7 ps
    grt hold repair, full mode, call 2: worst -44.1 ps, total -3011.7 ps
    grt repair, after the hold repair (full mode): setup worst -265.8 ps, total -41137.0 ps, 839 endpoints; hold worst -44.1 ps, total -3000.3 ps, 124 endpoints

The worst hold endpoint, ``u_chan_seq.u_cmd_queue.mfill_data_pin[20]``,
is a register behind the fill data input from the top; the repair added
buffers on the other endpoints but did not move it. Setup before the repair
(-338.2 ps) is worse than r6's -106.8 ps, with the detours of the
overflowing corner in it. The shift-mode session then took shift hold from
-420.6 ps (93 endpoints) to +14.9 ps with four scan-input buffers, in 3
minutes.

Own measurements on the tree step
---------------------------------

``make measure LEVEL=cmp_partition VARIANT=m8 STAGE_DB=4_cts`` (placement
parasitics, full mode, slow corner)::

    hclk        32,760 sinks   skew 99.8 ps (limit 80)    latest 807.6 ps (share 320)
    ch_fast_mux  4,421 sinks   skew 55.8 ps               latest 488.2 ps (limit 420)
    ring_clk       244 sinks   skew  4.9 ps               latest 148.3 ps

The hclk tree has eight buffer levels behind the root gate over the
154 x 346 um partition, against the 50 x 140 um that its budgets assumed.

No detailed route
-----------------

With the global route and its repairs done at 22:33, a detailed route of
five iterations (about 2 h 45 min for run r4) would have ended too close to
this landing to be kept, and one of three iterations would have left about
27,000 violations, as run r2's did, on an overflowing route. The machine
went instead to a placement trial of the corner's cure (below) and to top
t10's detailed route. Run m8 keeps its ``5_1_grt.odb`` and guides, but its
placement is to be replaced.

Placement trial n9: a partial blockage over the host corner
-----------------------------------------------------------

Run n9 takes main at 36f0a99 (the RTL of m8 with an assertion added to the
clock mux outside synthesis) with one change to ``floorplan.tcl``: a
partial placement blockage over x 0.756 to 80 um and y 310 to 344.52 um
that leaves 70% of the corner's sites to the placers (``create_blockage
-max_density 70``). After global placement the corner holds 44.2% of cell
area against m8's 60.9%, with the strips south and east of it at 62.9% and
62.0% (m8: 63.8% and 60.9%).

The detailed placer then failed (DPL-0036 on 3,621 cells, most of them
the host port's request storage): it turns a partial blockage into a
scattered pattern of blocked sites, in which a flip-flop finds no room. The
blockage therefore steers the global placer only, and
``flow/cmp_partition/detail_place.tcl`` (``PRE_DETAIL_PLACE_TCL``) removes
it ahead of legalization. With that, from the same resized database, as
ORFS targets at 8 threads::

    mode full: setup WNS -415.5 ps, TNS -40518.0 ps, hold WNS -0.1 ps
    mode reduced: setup WNS -215.7 ps, TNS -24866.9 ps
    mode shift: setup WNS 391.1 ps, TNS 0.0 ps
    mode full: 203659 core cells, 0.0% SLVT

The tree step (39 minutes) added 20,793 hold buffers and left setup at
-766.3 ps, and the global route that keeps its overflow (10 rounds, 10
minutes of routing) ended with 21 overflowing edges against m8's 3,757::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      1225285    822140   67.10%    1 / 0 /  4
    M3      1842501   1374491   74.60%    0 / 0 /  0
    M4      1404190    709917   50.56%    1 / 0 / 15
    M5      1359644    645923   47.51%    0 / 1 /  2
    Total   5831620   3552471   60.92%    2 / 1 / 21

After five rounds the overflow stood at 141 against m8's 4,212, spread over
the die with none left in the corner. Setup before the repair at global
route reads -863.7 ps (913 endpoints, TNS -76.3 ns), hold -41.8 ps. The
worst path, in placement and after, is the output ``chan_cmd_addr[27]``:
its port buffer (``output681``) was placed at x 151, y 340 um, 427 um from
its pin on the south edge, and its net alone takes 459 ps. Port buffers far
from their pins are common in both placements: 289 of 1,203 lie more than
30 um from their pin in n9 and 367 in m8 (a count by an ad hoc OpenROAD
script, not kept), so pinning the port buffers next to their pins is the
next placement change. The repair at global route, the shift-mode session
and the detailed route of n9 were not finished before this landing.

Port buffers at their pins (placement n10)
------------------------------------------

The flow buffers the ports just ahead of global placement, and the placer
puts the buffers where their nets pull them. ``flow/cmp_partition/resize.tcl``
(``PRE_RESIZE_TCL``) now moves each port buffer to its pin, clamped into the
core, ahead of the design repair, which then buffers the longer net inside.
From n9's global placement (``3_3_place_gp.odb`` copied to variant n10),
resize and detailed placement as ORFS targets at 6 threads::

    resize: 1203 port buffers moved to their pins
    mode full: setup WNS -239.9 ps, TNS -40479.4 ps, hold WNS -0.1 ps
    mode reduced: setup WNS -218.7 ps, TNS -25128.6 ps
    mode shift: setup WNS 391.1 ps, TNS 0.0 ps
    mode full: 203679 core cells, 0.0% SLVT

Every port buffer now lies within 4.1 um of its pin (same ad hoc count),
and the worst path is inside the channel side again
(``u_phy_side.current_beats[1]``, -239.9 ps), as in m8; the worst output,
``mfill_rsp_data[12]``, reads -191.0 ps. n10 was not taken through the tree
step or routed.
