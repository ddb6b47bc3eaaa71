Partition run s18: the 171.072 x 388.8 um outline
==================================================

The partition grew only in height when the read path was sized for a PHY
read latency of 32 channel cycles, so the die had become 3.27:1 against an
outline of about 4:1. Run s18 places the same RTL in an outline of 99 width
steps and 45 row steps, 171.072 x 388.8 um, which makes the die
1,569.648 x 394.848 um, 3.98:1 (specification, Outline). The corner
blockages of the floorplan now stand from the die's middle, so they keep
their place relative to the pins. Run on fcbe41c in its own worktree:
``make place LEVEL=cmp_partition VARIANT=s18 NUM_CORES=8``, then ``make
route VARIANT=s18 ROUTE_ALLOW_CONGESTION=1``, all at 8 threads.

The machine was replaced between sessions, so the run started again from
synthesis.

Floorplan and placement
-----------------------

``make check-floorplan`` holds the die's ratio (item ``die_ratio``). On
s18's floorplan it passes at 3.98:1, and on the same database with the
old die of 153.792 x 432 um it fails::

    FAIL die_ratio: die 1431.41 x 438.05 um, 3.27:1

The stages took 10 minutes (synthesis, beside CI's), 3 (floorplan), 13.6
(global placement), 49.7 (resize) and 4 (detailed placement). The global
placer counts 34,704 um2 of movable cells and 38,474 um2 with its pin
padding, 60.0% of the core, against a target of 0.62. Its routability mode
raised the target eleven times, to 0.706, while the estimated overflow fell
from 1,270 to about 550, and went back to its best snapshot (GPL-0089)::

    [INFO GPL-0079] New target density: 0.68123233
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The placed picture ``runs/cmp_partition_placed.png`` is of this run
(``make picture VARIANT=s18``). The worst placed path is the 32-bit
``fallback_moves`` counter of the register block (-21.5 ps).

A global route of the placed database in a session of our own (ten extra
rounds, the platform's layer adjustment of 0.25, no pin access, 3 threads,
8 minutes) kept 90 overflow at x = 74 to 112 um and y = 71 to 119 um, over
the read store, where the same session on s16's placement kept 170.

Tree step
---------

The tree step took 70 minutes and 4.7 GB. Its setup repair ended at
-101.9 ps on the channel ports (``chan_wr_data``, ``chan_rate``), and the
hold repair inserted 15,921 buffers for 15,419 endpoints and ended at
-3.1 ps with a 15 ps margin. From ``make measure`` on ``4_cts`` (placement
parasitics, one corner a session):

=======================  ==============  ==============
                         s16             s18
=======================  ==============  ==============
ch_fast insertion        426.6 ps        453.5 ps
hclk insertion           519.6 ps        521.5 ps
hclk skew, slow          71.1 ps         62.4 ps
hclk skew, fast          67.7 ps         66.4 ps
setup, full, slow        --              -71.7 ps
hold, full, fast         --              -15.7 ps
clock-pin slew, slow     --              37 pins over
=======================  ==============  ==============

The channel clock's latest register is 33.5 ps past the 420 ps limit, since
its sinks now spread over a partition 17 um wider. The hclk insertion stays
over the partition's 320 ps share, as in every run since r2. The clock-pin
slew misses are on the free hclk branch of the register block
(``clknet_3_5_0_hclk_free_regs_group_85654``, 147.8 ps at the slow corner).

Global route
------------

The flow's global route with the overflow kept (``global_route_overflow.tcl``,
8 threads) took 16 minutes after 30 of pin access and ended at 181, where
s16's ended at 312::

    M2             1556626       1012834           65.07%             2 /  0 / 54
    M3             2308897       1728153           74.85%             1 /  1 /  2
    M4             1762669        910525           51.66%             3 /  0 / 123
    M5             1700695        834287           49.06%             0 /  1 /  2
    Total          7328887       4485799           61.21%             6 /  2 / 181

The repair hook (``grt.tcl``) then read the route's parasitics::

    grt repair, before (full mode): setup worst -496.6 ps, total -220388.5 ps, 3935 endpoints; hold worst -12.6 ps, total -319.6 ps, 76 endpoints

The hook's design repair goes one net at a time with an incremental global
route after each change. It took 5,223 s (2,321 buffers in 1,178 nets), and
the setup repair on the worst path 371 s::

    grt repair, after the design repair (full mode): setup worst -195.9 ps, total -134255.1 ps, 3302 endpoints; hold worst -12.6 ps, total -362.7 ps, 78 endpoints
    grt repair, after the setup repair (full mode): setup worst -71.5 ps, total -31079.8 ps, 1153 endpoints; hold worst -12.6 ps, total -368.4 ps, 79 endpoints

The same design repair of the tree step's database on placement
parasitics, in a session of our own (3 threads, the hook's margins of 10%
and 5%), took 198 s, so the incremental routes take nearly all of the
hook's time. The landing stopped the run in the hook's hold repair, so no
database after the global route exists.

The next run can do the design repair before the global route, on
placement parasitics with a margin for the route's detours, and leave the
hook only the setup and hold repairs. That has not been run.

Not run
-------

The rest of the repair after the global route, the shift session, the
detailed route, fill, GDS, the routed views and sign-off. With the repair
after the global route as it stands, the partition's flow from synthesis
takes longer than a working session: 2.5 hours to the end of the tree step,
45 minutes of global route, and a design repair that goes one net at a time
through incremental routes.
