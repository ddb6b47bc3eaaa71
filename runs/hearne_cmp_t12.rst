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

Global route on the routed views, stopped
------------------------------------------

The stage was run again with s10's views written from its routed layout
(``do-5_1_grt``, 4 threads), so that ``grt.tcl`` would strike the hclk
balance against the final latencies. Its setup repair ended at -82.7 ps
(587 endpoints), and its first hold repair call then ran for 2,400 passes,
adding about one buffer a pass, with the worst hold stuck at -18.5 ps on a
tag SRAM's data input (``u_bank3.u_tag_sram.u_macro/wd_in[4]``) and the
total at -233.7 ps. It was stopped after 95 minutes, before it wrote its
database. The hold calls of ``grt.tcl`` are now capped at 3,000 passes.
That run had already written the route's guides over the kept ones, so the
guides of the kept database (the first stage, balanced on the tree-step
views) were made again by a plain global route of that database with the
same layer adjustments (``global_route``, 9 minutes, no overflow). The
detailed route below is of that database and those guides.

Detailed route
--------------

``do-5_2_route`` at 7 threads with five iterations (``DETAILED_ROUTE_END_ITERATION
= 4``), beside a whole sign-off run of the partition and the partition's
global routes, took 2 h 02 min with a peak of 25.2 GB::

    iteration   violations
    0               27,035
    1                3,985
    2                3,001
    3                  150
    4                   35

    Viol/Layer          M2     M4     V5     M6
    CutSpcTbl            0      0      3      0
    EOL                  2      0      0      1
    Metal Spacing        1      1      0      1
    Short                0      0      0     11
    eolKeepOut           9      0      0      6

After three iterations t12 had 3,001 markers where t10 had 4,538 (all but
two in the centre column there), so at equal iterations the column's fixes
(57668f3) are worth about a third; the fourth and fifth iterations, which
t10 never ran, took the rest down to 35. Those 35 all lie in the column,
between x = 700 and 775 um and y = 75 and 175 um, 19 of them on M6 around
(715, 165) um. No further router iteration was run.

Fill, final report and GDS
--------------------------

``do-5_3_fillcell`` placed 234,372 fill and decap cells in a minute, and
``do-finish do-gds`` (4 threads) wrote the final report and the top's GDS,
merged with s10's routed partition (``6_final.gds`` of s10), in 9
minutes: the first GDS of the top on the present RTL. The flow's own static
drop (its default activity and its own feed, not sign-off's check) reads
1.46% on VDD and 1.60% on VSS, against 2.0%.

.. image:: hearne_cmp_routed.png

.. image:: hearne_cmp_routed_detail.png

The pictures are the GDS's metal layers (``make picture-routed``), whole
and a 3 um square.

Routed timing and clocks
------------------------

The project's own scripts on ``6_final.odb`` with the flow's extraction
(``6_final.spef``, one RC set), s10's routed views of the partition, one
session a script, mode and corner (``scripts/measure``, run three at a
time):

==========================  ==========================  ==========================
figure                      slow corner                 fast corner
==========================  ==========================  ==========================
setup, full                 -282.0 ps (800 endpoints)   +200.5 ps
setup, reduced              -282.0 ps (2,711)           +61.8 ps
hold, full and reduced      +3.7 ps                     -57.1 ps (174 endpoints)
shift                       setup -6,549.6 ps, hold     setup -5,809.5 ps, hold
                            -665.3 ps                   -528.1 ps
hclk skew, top registers    290.1 ps                    234.4 ps
hclk across partitions      251.7 ps                    212.4 ps
hclk insertion              1,259.4 ps                  --
clock-pin slew              232.0 ps (51 pins)          227.0 ps (47 pins)
SLVT share                  1.79% of 89,785 cells       --
utilization                 18.9%                       --
==========================  ==========================  ==========================

- Setup at SS is worst at ``u_part7/free_rsp_ptr[16]`` (-282.0 ps), a
  partition input that s10 pads with about 420 ps of hold cells (runs:
  Partition run s10), seen through the view. Every channel group misses by
  62 to 66 ps at ``chan*_rd_data[64]``, the partition's own channel input
  miss (runs: Top t13).
- Hold at FF misses on the fill relay registers of the banks
  (``u_bank7.fill_relay_data[8]``, -57.1 ps), which capture the partitions'
  outputs. The hclk balance of this database was struck on s10's tree-step
  views, and the routed views give the partitions a different latency.
- Shift fails on the views' functional arcs, as before (pending row
  ``hearne_cmp_shift_views``).
- The top registers span 969.3 to 1,259.4 ps from the port, since the
  balance delays them to the partitions' flops, and the partition pins span
  392.9 to 525.9 ps (late), u_part7 earliest, u_part3 latest.

Not run
-------

A further router pass (variant t12e: ``5_route.odb`` with its fill taken
out, the kept guides read, ``detailed_route`` on the existing wires, 10
threads) was started at the end of the session and stopped before the
landing, 30% through its first iteration after 34 minutes with 19 markers
in the part done. No further router iteration has finished for the 35
markers, no ECO was run for the hold at FF,
no views of the top and no sign-off check on this layout. The rerun of the
global route on the routed views, which would have balanced the top to the
final latencies, was stopped (above).
