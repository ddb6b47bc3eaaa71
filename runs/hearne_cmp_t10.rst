Top t10 on the tree views of partition run m8
=============================================

Top t10 is the first top run with the top's view of the partition (the
abstract without its M5 obstruction, with M5 closed over the partitions by
``route.tcl``; runs: Top, global-route overflow over u_part3). It takes
main at 8648a77 (the top's second round of RTL changes, the relay stage, the
new power grid and the SRAM pair spacing) with the views of partition run
m8's tree step (``make abstract VARIANT=m8 ABSTRACT_SOURCE=4_cts``, one
session a corner): ``make place`` and ``make cts`` with ``LEVEL=hearne_cmp
VARIANT=t10 PARTITION_VARIANT=m8 NUM_CORES=4``, then ``make grt-overflow``
and the detailed route as an ORFS target. It ran beside the partition's
global route and placement trial. A first run on the same views without the
top's view (t9) was stopped in its tree step once the overflow's cause was
known; its placement read the same -87.5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup (slow corner, full)
     - hold (fast corner)
     - other
   * - placement
     - 23 min
     - -86.9 ps, -2.7 ns (reduced -86.9 ps, -8.4 ns); shift -5,651.5 ps on
       the views' functional scan arcs
     - -134.7 ps
     - 72,547 core cells
   * - tree step
     - 28 min
     - -158.4 ps after the repair (3,699 endpoints, worst at
       ``u_part6/host_req_data[114]``)
     - -10.6 ps after 12,845 hold buffers (5,762 endpoints before)
     - --
   * - global route
     - 3 min of routing
     - -260.3 ps (global-route parasitics, no repair after the route)
     - -106.1 ps
     - no overflow

The global route ends with no overflow on every layer (M2 17.2%, M3 19.2%,
M6 10.6%, M7 1.1%), against t6's 146 overflowing edges over ``u_part3``
and t5's 7, and it took under 3 minutes of routing against t6's 35. Placed
setup (-86.9 ps) is near the -56.9 ps that the same RTL read on run r4's
views; the top has no repair after the global route, which the partition
has in ``grt.tcl``, so the -260.3 ps there stands unrepaired.

Detailed route
--------------

The detailed route ran as the flow's ``do-5_2_route`` at 10 threads with
the cap at four iterations (``DETAILED_ROUTE_END_ITERATION = 3``). A first
start was ended 22 minutes in by a stop meant for the partition's router.
The second gave, after its first iteration (41.7 minutes, 26.3 GB resident,
29.2 GB peak)::

    Viol/Layer      M1    M2   V2    M3   V3   M4   V4   M5  V5   M6  V6   M7
    CutSpcTbl        0     0    0     0  250    0  196    0  92    0 109    0
    EOL              0  1534    0   416    0  179    0   18   0    6   0    0
    Metal Spacing  124   712    0  2821    0  290    0   63   0   54   0   66
    Recheck         14  3563    0  2305    0  584    0  178   0   63   0    6
    Short            0  2742   68   507   17  267   28  199  14  246   7   57
    eolKeepOut       0  8364    0  1349    0  842    0   99   0   27   0    1

28,478 violations in all, most on M2 and M3, against 22,627 after the first
iteration of the first capped route on an overflowing global route. That
start was stopped at 30% of its second iteration, before the landing.

A third start, in the next session, ran the same target at 7 threads with
the cap at three iterations (``DETAILED_ROUTE_END_ITERATION = 2``), beside
the partition's run s10 and the rtl check, which pushed part of it into
swap. It repeated the first start's count exactly and went on to its end
(2 h 41 min, 25.3 GB peak)::

    iteration   violations   elapsed
    0               28,478   65.6 min
    1                5,393   72.3 min
    2                4,538   16.3 min

    Viol/Layer      M1    M2   V2    M3   V3   M4   V4   M5  V5   M6  V6   M7
    CutSpcTbl        0     0    0     0   79    0   37    0  13    0   2    0
    EOL              0   296    0    85    0   64    0    5   0    1   0    0
    Metal Spacing   85    76    0  1060    0   67    0    4   0    8   0    0
    Recheck          5   148    0   111    0   13    0    0   0    0   0    0
    Short            0   206    7    55    2    73    0    2   1   14   1    1
    eolKeepOut       0  1389    0   323    0   268    0   24   0   12   0    0

Of the 4,538 markers in ``5_route_drc.rpt``, 4,536 lie between x = 650 and
800 um, the centre column with the banks, the crossbar and the 17 SRAMs,
and two lie elsewhere. The column holds all of the top's own logic and
its SRAMs, so its local routing on M2 and M3, not the wires between the
partitions, is what the router has not finished. Fill and the
flow's final report followed (``do-5_3_fillcell``, ``do-finish``, 13
minutes at 4 threads): 349,016 instances with fill, and a static drop of
2.00% (VDD) and 2.77% (VSS) at the slow corner in the flow's own analysis.
No GDS was written (m8 has no final GDS to merge), the routed timing was
not reported (the final report of the top prints none), and no sign-off
check ran on this layout, which rests on m8's tree views and is to be
replaced.

.. image:: hearne_cmp_t10_routed.png

The picture is the flow's own routing view of the final report
(``final_routing.webp.png``), cut to 1,600 pixels wide with ImageMagick
``convert -resize 1600x``. The white crosses are the router's markers.
