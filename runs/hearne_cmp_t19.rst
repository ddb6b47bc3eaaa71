Top t19: why global placement diverges on the 394.848 um die
============================================================

Top t19 is the present top (80,018 cells, the crossbar that keeps order per
bank) on the 171.072 x 388.8 um partition outline, so the die is 1,569.648 x
394.848 um. The partition views come from the CI variant, built as CI builds
them: ``make ci-global-place NUM_CORES=4`` (global placement finished at
iteration 462) and ``make abstract VARIANT=ci ABSTRACT_SOURCE=3_3_place_gp
NUM_CORES=4``, one corner a session. Views from a global placement carry no
clock tree, which does not matter for judging the top's global placement.
``make synth floorplan LEVEL=hearne_cmp VARIANT=t19 PARTITION_VARIANT=ci
NUM_CORES=4`` ran, then the flow's ``3_1`` and ``3_2`` steps. Everything
below ran the placer alone on t19's ``3_2_place_iop.odb`` in sessions of our
own (2 threads each), with the flow's port buffering, padding and arguments,
and the placer's ``updateNextIter`` trace on. No fix was found in time, so
``make place`` was not run and the top still has no placement.

What the placer sees
--------------------

::

    [INFO GPL-0036] Movable instances area:      11949.826 um^2
    [INFO GPL-0035] Pin density area adjust:      1293.220 um^2
    [INFO GPL-0017] Fixed instances area:       550205.504 um^2
    [INFO GPL-1003] Available Free Area         67690.3181

The cells take 20% of the free area. Stopped at an overflow of 0.31
(iteration 807, just before the burst), the top's cells stand almost all in
the centre column (11,097 um2 of 11,950, with 231 um2 over the SRAMs and
521 um2 of port buffers in the edge rows). In 10 um tiles the column is at or
under the target of 0.6 everywhere. What is left of the overflow is
lumpiness below about 4 um: in 0.8 um tiles 3,885 um2 stands above the
target, about 0.29 of the cell area, spread evenly over the band that the
cells fill, with no hot spot of its own. That band runs from y = 45 to
295 um. The column's north 90 um and south 40 um hold only the placer's
fillers, so the column has room. The picture
``runs/hearne_cmp_t19_column.png`` shows the column of p2 at that point,
with crossbar flops in red, hazard tracker flops in purple, other bank
flops in green, free-list and ring flops in teal and unnamed logic in grey.
The
crossbar and its logic form one dense block below the south SRAM tier,
the hazard trackers sit in eight round clusters around the data SRAMs, and
some bank logic lies over the north tier's SRAMs.

Why it bursts
-------------

The overflow stops falling near 0.30 while the density penalty keeps rising,
and after about 15 iterations of that the cluster bursts. Without the
routability mode (probe p1)::

      810 |   0.3109 |  1.729722e+06 |   -0.99% |  4.77e-07 |
      820 |   0.3040 |  1.737175e+06 |   +0.43% |  5.26e-07 |
      830 |   0.3239 |  1.861194e+06 |   +7.14% |  5.73e-07 |
      850 |   0.2640 |  3.653992e+06 |  +66.92% |  6.50e-07 |
      860 |   0.3223 |  6.932415e+06 |  +89.72% |  6.65e-07 |

The gradient grew from 0.127 at iteration 810 to 0.54 at 829. We draw these
conclusions:

- The routability mode does not cause the burst. Without it the burst comes
  at the same overflow. With it (probe p0, the flow's own arguments), each
  of its rounds stops the run at an overflow of about 0.31 and goes back to
  its snapshot at 0.6, which is why the flow's runs last thousands of
  iterations before they diverge. On this die the mode's weighted congestion
  fell from 1.2435 to 1.0756 over five rounds. The fifth round never reached
  its check, because the cluster burst at iteration 2,510 (overflow 0.31,
  wire length from 1.91e6 to 2.39e6 um in ten iterations). p0 was stopped at
  iteration 10,500 with the wire length at 8.7e7 um.
- The step ceiling cannot go lower. Once the overflow falls below 0.35 the
  placer cuts its ceiling by 1% once and never lets it fall below 1.01. So
  1.02 becomes 1.0098 and 1.01 stays 1.01 (trace: ``PhiCoef: 1.0098``),
  and t18's ceiling of 1.01 was, where the burst happens, almost the same as
  t17's. The penalty therefore grows by at least 1% an iteration as long as
  the overflow stalls.
- The placer divides the overflow area by the larger of the movable area and
  5% of the fixed area scaled by the share of its iteration limit that has
  passed (5,000 iterations, plus one for each routability iteration).
  Without the routability mode the second term overtakes the first at about
  iteration 2,400 on this die, so overflow figures printed after that are
  smaller than the true ones. t16's convergence at iteration 3,904 (0.0998
  as printed) was therefore at a higher true overflow, by an amount that its
  log does not give.

Probes
------

.. list-table::
   :header-rows: 1

   * - probe
     - settings against the flow
     - end of global placement
   * - p0
     - none (routability on, ceiling 1.02)
     - five routability rounds, burst in the fifth at iteration 2,510; stopped by us at 10,500
   * - p1
     - routability off
     - burst at iteration 820 (overflow 0.30); stopped by us at 860
   * - p2
     - routability off, target overflow 0.31
     - converged at iteration 807 (0.3097, 1.737e6 um), before the burst
   * - p3
     - routability off, ``-reference_hpwl 17000000`` (about 1% of the wire
       length), so that the penalty backs off as soon as the wire length grows
     - burst at iteration 870 (0.30), wire length up to 2.86e7 um at 950, then
       back to 2.9e6 um; at 5,000 iterations (GPL-1010) overflow 0.135 as
       printed, wire length 3.2e6 um, not converged

Before and after
----------------

=========================  ===============  ===============  =====================
figure                     t17              t18              t19
=========================  ===============  ===============  =====================
partition views            s16, ``4_cts``   s16, ``4_cts``   ci, ``3_3_place_gp``
die height (um)            438.048          438.048          394.848
top cells, synthesis       80,018           80,018           80,018
penalty step ceiling       1.02             1.01             1.02
global placement           diverged at      diverged at      diverged at 2,510
                           4,980            5,400            (flow), 820 (no
                                                             routability)
overflow at the burst      about 0.3        0.27             0.31 and 0.30
=========================  ===============  ===============  =====================

Open
----

- The top has no placement, so no wire length, column utilization, picture
  of a placed top or setup after the resize step exists for t19. No probe
  reached an overflow of 0.1 without a burst.
- The next candidate is to stop global placement where the coarse spread is
  done (``GLOBAL_PLACEMENT_ARGS = -overflow 0.32``, routability off, which
  could not act above 0.30) and leave the fine spread to the detailed
  placer. p2 shows that global placement then ends before the burst. The
  detailed placer's displacement, the resize step's timing and the global
  route on such a placement have not been run, so this is not a fix yet.
- The bursts come from lumpiness below 4 um in a column that has room,
  so giving the crossbar and each bank's request multiplexer room of their
  own would not by itself remove the stall. That was not tried.
