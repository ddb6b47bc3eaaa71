Top: a first detailed route on the overflowing global route
===========================================================

The top's global route with its tree ends in overflow (runs: Top, tree with
the channel inputs left to the partition), so the top had never been routed
in detail. This run takes the same tree database (``4_cts``, on run r2's
tree views of the partition, flow of 6a8c36f) through a global route that
keeps its overflow and a detailed route capped at its first iteration, to
see where the top's routing fails and to reach a first GDS. All figures rest
on partition views and the typical-only SRAM models, so they are estimates.
The run shared the machine with the partition's second sign-off run and its
tree step, and swapped throughout, so times are long.

Global route
------------

``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion`` let the first route end with
its overflow, but the flow's ``global_route.tcl`` then recovers power and
routes incrementally, and that call stopped on the same overflow after 47
minutes::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

``flow/hearne_cmp/global_route_overflow.tcl`` is the stage without the
recovery (``make grt-overflow``). With 20 rounds it took 43 minutes (35 of
them routing) and 4 GB::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      1949382    305202   15.66%   1 / 0 /   9
    M4      1891851    238382   12.60%   1 / 0 /   2
    M5      1859201    334997   18.02%   0 / 4 / 216
    M6      4795122   1024237   21.36%   1 / 0 /  45
    M7     10794162    128900    1.19%   0 / 4 /  66
    Total  23723890   2540915   10.71%   3 / 8 / 338
    worst slack max -658.58 (global-route parasitics)
    worst slack min -436.25

54 of the 56 entries of its congestion report lie between x = 800 and
900 um, 33 of them at y = 340 to 350 um, which is over ``u_part4`` next to
the north strip, east of the centre column. The last run's entries stood at
the mirror place over ``u_part3``. Both are where the wires between the
north edge's pins, the hclk trunk in the north strip and the centre column
meet the partition next to the column.

Detailed route
--------------

A detailed route with the flow's cap of eight iterations (4 threads) took
86 minutes for its first iteration, at up to 20.1 GB, and left 22,627
violations::

    Viol/Layer     M1    M2   V2    M3   V3   M4   V4   M5  V5   M6  V6  M7
    CutSpcTbl       0     0    0     0  223    0  159    0 100    0  88   0
    EOL             0  1226    0   286    0  151    0   11   0    5   0   0
    Metal Spacing  90   624    0  1231    0  184    0   35   0   70   0   8
    Recheck        10  2727    0  2040    0  563    0  195   0  246   0  96
    Short           0  2098   63   419   25  204   36  138  31  284  21  70
    eolKeepOut      0  7143    0   979    0  651    0   72   0   24   0   1

The shorts on M5 to M7 follow the overflow. That route was stopped in its
second iteration (17,284 violations at 30% of it), since it could not end
in the time left, and the route was started again from the same global
route at 8 threads with the cap at two iterations (``DETAILED_ROUTE_END_ITERATION
= 1``). It took 1 h 36 min at up to 22.6 GB, gave the same 22,627
violations after the first iteration, and left 3,178 after the second::

    Viol/Layer     M1    M2   V2    M3   V3   M4   V4   M5  V5   M6  V6  M7
    CutSpcTbl       0     0    0     0   80    0   39    0  17    0  11   0
    EOL             0   240    0    67    0   40    0    3   0    1   0   0
    Metal Spacing  65    70    0   463    0   37    0    7   0    3   0   1
    Recheck         6   125    0   101    0   12    0    0   0    0   0   0
    Short           0   148    4    40    1   48    0    3   0    1   0   0
    eolKeepOut      0  1140    0   223    0  160    0   15   0    6   0   1

Most of what is left lies on M2 and M3, the layers of the cells' pin
access, and the shorts on M6 and M7, where the top crosses the partitions,
fell from 354 to 1. The router would have gone on with more iterations;
the cap is what ended it.

Fill, the final report and the GDS then ran as the flow's ORFS targets
(``do-5_3_fillcell`` to ``do-gds``, 11 minutes). The GDS (497 MB) takes in
the partition's layout from run r2's two-iteration route, eight times, and
leaves the SRAM cells empty, as the platform allows. The top, whole, and a
3 um square at its centre, from ``make picture-routed`` (M1 grey, M2 blue,
M3 green, M4 orange, M5 magenta, M6 teal, M7 brown):

.. image:: hearne_cmp_route_4.png

.. image:: hearne_cmp_route_4_detail.png

What failed or was not run
--------------------------

- The global route keeps 338 overflowing edges, and the detailed route was
  capped at two iterations, so the layout is not clean by construction.
- The partition inside the top is run r2's clock-tree view for timing and
  its two-iteration route for the GDS, neither of them a finished layout.
- No sign-off run, own measurement or flat timing was made on this top.
