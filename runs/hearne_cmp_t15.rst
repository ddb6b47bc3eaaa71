Top t15: global placement diverges on the taller die
====================================================

Top t15 was started on partition run s15's views, whose LEF is 86.4 um
taller than s14's (153.792 x 432.0 um), so the die is 1,431.408 x
438.048 um (``flow/hearne_cmp/config.mk`` derives it from the LEF) and the
feed points of ``signoff/hearne_cmp.common.toml`` were generated again
(``scripts/feed_points.py``, c4e6284). ``make cts LEVEL=hearne_cmp
VARIANT=t15 PARTITION_VARIANT=s15 NUM_CORES=4`` ran synthesis and the
floorplan, and then stopped in global placement each time:

=====  ==========================  ===========  =========================================
try    partition views, top flow   routability  end of global placement
=====  ==========================  ===========  =========================================
1      ``3_3_place_gp``, main      on           diverged; stopped at iteration 7,000
2      ``3_3_place_gp``, no mode   off          diverged at iteration 330, reverted to
                                                overflow 0.228; repair_design then ended
                                                on signal 11
3      ``4_cts``, main             on           the same iterations as try 1; stopped at
                                                iteration 1,580
=====  ==========================  ===========  =========================================

In tries 1 and 3 the routability mode could not bring its congestion
estimate under 1.043, reverted to its best inflation with its fillers
restored, and at iteration 1,300 the wire length rose by 358% in ten
iterations (1.49e6 to 6.83e6 um); it reached 6.2e7 um while the overflow
held near 0.55::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
          1290 |   0.2268 |  1.489336e+06 |   +1.57% |  1.12e-06 |
          1300 |   0.3604 |  6.828734e+06 | +358.51% |  1.08e-06 |

Without the mode (try 2, a change that was reverted, 4f281ba) the placer
found its own divergence at an overflow of 0.219 and went back to a
snapshot at 0.228, above its target of 0.1. The top's own cells are
8,995 um2 of movable area in a core of 625,312 um2, most of which the
eight partitions fill. Tries 1 and 3 ran the same iterations to the last
digit, so the partition views' stage plays no part, and the divergence
repeats exactly. t14 placed on the 351.648 um die with the same flow in
14.8 minutes.

The cause is not found. The top was not placed, so it has no tree step,
global route or timing on s15's views.
