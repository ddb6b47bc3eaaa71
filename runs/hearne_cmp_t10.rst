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

28,478 violations in all, most on M2 and M3 (where they lie on the die was
not read), against 22,627 after the first iteration of the first capped
route on an overflowing global route. The second iteration ran at about a
third of the first one's pace per percent, so the four iterations would have
ended after this landing, and the route was stopped at 30% of its second
iteration (22,008 violations). No routed database, fill, GDS or sign-off
check comes from t10.
