Top t12: the centre column's fixes on partition run s10's tree views
====================================================================

Top t12 takes main at 57668f3 on the views that partition run s10 wrote
from its tree step (``make abstract VARIANT=s10 ABSTRACT_SOURCE=4_cts``),
as t11 did, with the three changes that the analysis of t10's router
violations called for (runs: Top, router violations in the centre column
(t10)) and that t11 predates:

- the die grid's M5 pair 0.096 um apart at offset 2.709 um, so that every
  M3 pad of its M2 to M5 stacks is centred on an M3 track (the plan check's
  ``grid_pads`` item reads 0 of 162,984 off track on t12's placement, and
  164,390 of 164,390 on t11's floorplan);
- the data SRAM tiers 15.12 um from the middle band in place of 10.08 um
  (``tier_channel`` in ``flow/hearne_cmp/setup.tcl``);
- one site of padding on each side of AO222x2, AO221x1, AO32x1 and OA222x2
  (12 masters over the three Vt flavours) at every legalization
  (``flow/hearne_cmp/padding.tcl``);

and with the SLVT BUFx24 delay stages of the hclk balance and the design
repair of ``grt.tcl`` on placement parasitics, which t11's tree step also
predates. Synthesis to the tree step ran as ``make cts LEVEL=hearne_cmp
VARIANT=t12 PARTITION_VARIANT=s10 NUM_CORES=4`` beside s10's detailed route,
and the global route with ``grt.tcl`` as the flow's ``do-5_1_grt`` at 4
threads (``make route``'s first step), with the machine's memory full and
about 42 GB in swap, most of it the partition's router.

Synthesis, placement and tree
-----------------------------

Synthesis gave 57,772 cells, as for t11 (same RTL). The global placement
took 22 minutes (3.6 GB peak), the tree step 41 (2.5 GB)::

    mode full: setup WNS -120.7 ps, TNS -1730.2 ps, hold WNS -64.3 ps
    mode reduced: setup WNS -120.7 ps, TNS -20657.5 ps, hold WNS -64.3 ps
    mode shift: setup WNS -5563.3 ps, TNS -31723568.2 ps, hold WNS -64.3 ps
    mode full: 72665 core cells, 0.0% SLVT

    tree: partition pins 493.7 to 510.2 ps
    tree: hclk trunk with 42 delay stages
    clock: round 2, top registers after the partition flops by 4.6 ps (fast) and 92.0 ps (slow), 18 stages of 13.4 ps (fast)
    final |       0 |    1444 |        0 |      0 |     0 |    +0.0% |  -47.851 |     -808.0 |   -60208.2 |   1544 | chan6_wr_data[58]
    [INFO RSZ-0032] Inserted 14392 hold buffers.

Placed TNS in the full mode is half of t11's (-1.73 against -3.68 ns), but
the worst endpoint is 34.6 ps worse (-120.7 against -86.1 ps): the free
list's request from ``u_part7``, the partition farthest east, whose pin
reaches ``u_free_list.req_ready[7]`` through seven BUFx12 repeaters and
about 750 ps of wire and buffers on placement parasitics. After the tree's
setup repair t12 reads -47.9 ps (t11: -118.5 ps). The shift figure is the
views' (they carry no ``scan_clk`` arcs), as on every top so far. 88,279
cells after the tree step. The plan check (``make check-floorplan
STAGE_DB=3_place``) passes its 18 items on the placement, the grid's pads
among them. Picture: ``hearne_cmp_placed.png``.

Global route and its repair
---------------------------

The global route has no overflow (M2 17.4%, M3 19.4%, M4 11.9%, M5 13.6%,
M6 10.5% of the die's resources). ``grt.tcl``::

    grt repair, before: setup worst -185.7 ps, total -77.7 ns, 1898 endpoints; hold worst -74.1 ps, total -6.3 ns, 677 endpoints
    grt clock: round 0, top registers after the partition flops by 30.0 ps (fast) and 124.1 ps (slow); 18 stages of 14.0 ps (fast) and 22.9 ps (slow), off by 2
    grt clock: round 1, top registers after the partition flops by 4.7 ps (fast) and 82.8 ps (slow); 16 stages of 14.1 ps (fast) and 23.1 ps (slow), off by 0
    grt repair, after the clock balance: setup worst -185.7 ps, total -77.3 ns, 1898 endpoints; hold worst -55.0 ps, total -3.2 ns, 264 endpoints
    grt repair, after the design repair: setup worst -186.2 ps, total -77.1 ns, 1892 endpoints; hold worst -55.0 ps, total -3.1 ns, 258 endpoints
    grt repair, after the setup repair: setup worst -64.9 ps, total -57.3 ns, 1375 endpoints; hold worst -55.0 ps, total -3.1 ns, 258 endpoints
    grt hold repair, call 1: worst 15.0 ps, total 0.0 ns
    grt hold repair, call 2: worst 15.0 ps, total 0.0 ns
    grt repair, after the hold repair: setup worst -64.9 ps, total -57.4 ns, 1383 endpoints; hold worst -12.3 ps, total -0.0 ns, 1 endpoints
    grt repair, final: setup worst -64.9 ps, TNS -57.4 ns, 1383 endpoints; hold worst -12.3 ps, TNS -0.0 ns, 1 endpoints; 1506 cells added; overflow 0

The stage took 80 minutes (4.1 GB). The repair calls count against their
15 ps margin; the line after them is the settled figure on the route's
parasitics. Against t11's stage (t11: old grid and tiers, BUFx4 delay
stages) the slow gap of the hclk balance falls from 163.1 to 82.8 ps, setup
after the repair from -132.3 to -64.9 ps, and hold ends at -12.3 ps on one
endpoint, where t11's hold repair never ended. The flow's own timing on
global-route parasitics and on views of the partition's tree step, so an
estimate: the routed partition's views (s10 after its detailed route) give
a different clock latency, and its final views are to replace these before
the top's detailed route.

Not run
-------

No detailed route, so whether the new grid, the wider tiers and the
padding remove t10's centre-column markers is not known; the die-wide
layer usage above does not show the column's own congestion, and the
column's gcells were not counted against t10's. Top t11 was not taken
further: t12 has everything it had and the column's fixes.
