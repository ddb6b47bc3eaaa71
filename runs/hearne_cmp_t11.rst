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
86,812 cells after the tree step.

Global route and its repair
---------------------------

Once the partition's detailed route was stopped, t11's route stage ran
from main at 7d17cc8 (the top's ``grt.tcl``, with the SLVT delay stages of
the clock balance) as the flow's ``do-5_1_grt`` at 4 threads, beside
sign-off's rtl check on s10, and again with the change below (77a4cc3). The global route has no overflow (M2 17.8%,
M3 19.7% used). The first start stopped in the design repair after the
clock balance, 18 minutes in::

    [ERROR GRT-0183] Net _035367_: heap underflow during 3D maze routing.

The net is a plain signal net without a non-default rule (one AOI21x1
driving five gates). The global router's maze route is known to fail this
way on some incremental routes (OpenROAD issue "GRT: heap underflow during
3D maze routing"). ``grt.tcl`` now runs the design repair on placement
parasitics inside an incremental route of its own, so that the repair
itself reroutes nothing, and the second start passed that point::

    grt clock: round 0, top registers after the partition flops by 40.3 ps (fast) and 213.2 ps (slow); 18 stages of 13.9 ps (fast) and 27.0 ps (slow), off by 3
    grt clock: round 1, top registers after the partition flops by 11.6 ps (fast) and 163.1 ps (slow); 15 stages of 14.6 ps (fast) and 28.4 ps (slow), off by 1
    grt repair, before: setup worst -189.2 ps, total -96.4 ns, 2305 endpoints; hold worst -72.8 ps, total -8.2 ns, 1107 endpoints
    grt repair, after the clock balance: setup worst -139.1 ps, total -88.3 ns, 1738 endpoints; hold worst -34.0 ps, total -2.7 ns, 351 endpoints
    grt repair, after the design repair: setup worst -132.3 ps, total -88.0 ns, 1736 endpoints; hold worst -31.0 ps, total -2.6 ns, 345 endpoints
    grt repair, after the setup repair: setup worst -132.3 ps, total -77.4 ns, 1376 endpoints; hold worst -31.0 ps, total -2.7 ns, 350 endpoints

The hold repair at both corners was still running at the landing (its
worst endpoint at -22.1 ps, an SRAM data input of bank 6), so the stage
wrote no database and the repair's end figures are missing.
The tree step's delay stages are still t11's BUFx4 (its tree came before
the SLVT stages), so the slow gap stays at 163.1 ps. t11 was not routed in
detail.
