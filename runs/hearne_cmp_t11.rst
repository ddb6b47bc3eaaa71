Top t11 on partition run s10's tree views
=========================================

Top t11 takes main at a316e2a, the flow of t10, on the views that
partition run s10 wrote from its tree step (``make abstract VARIANT=s10
ABSTRACT_SOURCE=4_cts``), and was built with ``make cts LEVEL=hearne_cmp
VARIANT=t11 PARTITION_VARIANT=s10 NUM_CORES=4`` beside s10's global route.
It was started to give the next top route a tree on the present
partition's views, and to judge the top's clock balance (below). The
repair after the global route (``flow/hearne_cmp/grt.tcl``) and trial
ck1's tree changes in the partition came after its start.

Synthesis gave 57,772 cells (the partition a black box, as before). The
global placement took 18 minutes, the tree step 36 (3.5 GB)::

    mode full: setup WNS -86.1 ps, TNS -3675.8 ps, hold WNS -62.6 ps
    mode reduced: setup WNS -86.1 ps, TNS -22601.7 ps, hold WNS -62.6 ps
    mode shift: setup WNS -5563.8 ps, TNS -31723651.9 ps, hold WNS -62.6 ps
    mode full: 72580 core cells, 0.0% SLVT

    tree: partition pins 493.5 to 510.4 ps
    tree: hclk trunk with 42 delay stages
    clock: round 2, fast corner, partition flops 617.2 ps, top registers 622.6 ps, stage 13.3 ps
    final |       0 |     577 |        0 |      0 |     0 |    +0.0% | -118.478 |    -2540.1 |   -79863.4 |   1530 | u_part6/host_rsp_ready
    final |       0 |   12997 |            0 |    +0.2% |  15.000 |   0.000 | u_bank3.u_tracker.word[29]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 12997 hold buffers.

The first ``final`` line is the tree step's setup repair (WNS -118.5 ps on
1,530 endpoints), the second its hold repair, which ends at its 15 ps
margin.

Placed setup matches t10's (-86.9 ps) within a picosecond. The shift figure
is the views' (they carry no ``scan_clk`` arcs), as on every top so far.
86,812 cells after the tree step. t11 was not routed: the partition's
detailed route held the machine for the rest of the session.
