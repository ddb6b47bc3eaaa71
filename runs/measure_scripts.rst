Measurement scripts: first runs
===============================

Sign-off does not measure the clock targets inside a level, the SLVT share,
the placed utilization, the clock-path slew limit of our own SDC, or timing
across the hierarchy. The scripts in ``scripts/measure/`` do. Each one opens a
database (or, for flat timing, the two netlists), prints its figures against
the target of the specification (Clock budgets, Power targets, Floorplan) and
ends in one line ``PASS <key>: ...`` or ``FAIL <key>: ...``, with a non-zero
exit on a miss or on anything it cannot read.

We ran them on old databases, to prove the scripts rather than the design:

- the partition after its first clock tree (``4_cts.odb``, 216,687 logic
  cells) and its placement (``3_place.odb``), both from an older netlist;
- the top after placement (``3_place.odb``, no clock tree) on the partition's
  placement-stage views;
- for flat timing, netlists written from those two databases.

Nothing here is routed. Every timing figure rests on placement parasitics,
and the top's on the typical-only SRAM views, so all of them are estimates.

How the scripts measure
-----------------------

Each timing script opens one corner per session (``MEASURE_CORNER``) and one
mode (``SIGNOFF_MODE``), and reads the level's own SDC as sign-off does. With
both corners loaded in one session, OpenSTA gave the channel clock behind the
mux (a generated clock) the same source latency at both corners (111 ps early
and 199.7 ps late at the mux output, at slow and at fast alike), so a session
holds one corner only.

- Arrival at a register is the propagated arrival of its active edge, taken
  from the timer's clock path tags, less the clock's own edge time.
- Sinks are flip-flops and macro clock pins. The ten lockup latches are left
  out, because they sit only on scan paths and open on the low phase to give a
  chain half a cycle between trees. Clock gates are left out as nodes of the
  tree, which sign-off times with its gating checks.
- Skew is the spread of arrival over one domain's sinks, within the late and
  within the early analysis, whichever is larger, so that the SDC's 5%
  derates do not count as skew. Each SDC clock is a domain.
- Insertion in the partition is read with the clock ports undriven, as for
  the timing views, because the driver in the SDC stands for the top's tree.
  The channel clock counts from its port through the glitch-free mux, the
  scan mux and the root gate.
- The skew across partitions adds the top's arrival at each ``u_part<i>/hclk``
  to the min and max clock tree path of the partition's timing view. The view
  carries the partition SDC's derates, so this figure is pessimistic by up to
  10% of the partition's insertion.
- The clock-path slew script takes its limit from ``set_max_transition
  -clock_path`` in the SDC and fails when there is none.

Results
-------

.. list-table::
   :header-rows: 1

   * - key
     - database
     - figure
     - target
     - result
   * - ``cmp_partition skew``
     - partition ``4_cts``
     - ``hclk`` 163.4 ps slow, 165.7 ps fast; channel clock 40.0 ps
       (``ch_fast_mux``, full) and 40.0 ps (``ch_slow_mux``, reduced) at slow;
       ``ring_clk`` 8.1 ps
     - 80 ps
     - FAIL
   * - ``cmp_partition insertion``
     - partition ``4_cts``
     - slow: ``hclk`` 703.4 ps, ``ch_fast_mux`` 522.0 ps, ``ch_slow_mux``
       535.8 ps; fast: 520.5, 333.1 and 346.8 ps
     - 320 ps (``hclk`` share), 420 ps
     - FAIL
   * - ``cmp_partition clock_slew``
     - partition ``4_cts``, every mode and corner
     - no limit in the SDC; worst slew on the clock network 512.1 ps slow,
       556.2 ps fast (``clkbuf_leaf_74_hclk_free_regs/A``)
     - SDC's limit
     - FAIL
   * - ``cmp_partition slvt``
     - partition ``4_cts``
     - 0.77% of cells (1,678 of 216,687), 0.57% of their area
     - 25%
     - PASS
   * - ``cmp_partition utilization``
     - partition ``3_place``, ``4_cts``
     - 54.2%, 58.3%
     - 54% at the start, informs
     - PASS
   * - ``hearne_cmp slvt``
     - top ``3_place``
     - 0.00% of 58,151 cells
     - 25%
     - PASS
   * - ``hearne_cmp utilization``
     - top ``3_place``
     - 12.7% of the core that the macros leave free
     - informs
     - PASS
   * - ``hearne_cmp skew_partitions``
     - top ``3_place``
     - not meaningful: no top tree, and the placement-stage views give a
       tree path of 1,708 to 92,182 ps
     - 100 ps
     - FAIL
   * - ``hearne_cmp insertion``, ``hearne_cmp skew``, ``hearne_cmp clock_slew``
     - top ``3_place``
     - no top tree yet; no clock-path limit in the SDC
     - 600 ps, 80 ps, SDC's limit
     - FAIL
   * - ``hearne_cmp flat_timing``
     - both netlists, no SPEF, mode full, slow corner
     - setup -15,934.7 ps, on a path into ``u_part5`` through its ``meta_``
       pins; the top's ``hclk`` arrives at 12,970 ps over its unbuffered net
     - no negative slack
     - FAIL

Two causes stand out in the partition. The ``hclk`` registers behind the free
branch (``hclk_free_regs``, 1,517 sinks) hang on leaf buffers whose inputs see
up to 512 ps of slew at the slow corner. Each of the upper nets of that branch
(``clknet_3_2_0_hclk_free_regs``, for example) runs from one BUFx24 to nine
leaf buffers, and the estimate gives a slew of under 90 ps at the driver but
over 400 ps at the far leaves. Their registers arrive last
(``u_regs.hclk_ack`` at 703.4 ps) and set the 163 ps skew. Separately, the
channel clock reaches the glitch-free mux through two buffers of its port's
own tree and spends about 350 ps in the mux, scan mux, root gate and four
tree levels after it, so even a balanced tree misses 420 ps by about 100 ps.
These figures come from placement parasitics and must be read again after
routing.

In the shift mode the input buffer of ``scan_clk`` (``input661``) drives
the tree with 350 ps of slew.

Failing on bad input
--------------------

Every script was seen to fail on a tightened target or a damaged input, and
the skew script to pass on a wide one:

.. list-table::
   :header-rows: 1

   * - run
     - last line
   * - ``slvt_share.tcl``, ``MEASURE_SLVT_PCT=0.5``
     - ``FAIL cmp_partition slvt: SLVT 0.77% of 216687 cells (0.57% of their area) against 0.5%``
   * - ``utilization.tcl`` on a missing database
     - ``FAIL utilization: cannot read /var/cache/hearne/snap_cts/5_route.odb``
   * - ``utilization.tcl``, ``MEASURE_PLAN_PCT=fifty``
     - ``FAIL cmp_partition utilization: MEASURE_PLAN_PCT must be a number (%), not 'fifty'``
   * - ``clock_slew.tcl`` with ``tests/cases/measure/clock_limit.sdc`` (60 ps)
     - ``FAIL cmp_partition clock_slew: 118 pins over their limit, worst clock-pin slew 512.1 ps at clkbuf_leaf_74_hclk_free_regs/A (slow corner, mode full)``
   * - ``partition_skew.tcl`` with the view in ``tests/cases/measure/missing_view``
     - ``FAIL hearne_cmp skew_partitions: .../missing_view/cmp_partition_slow.lib has no min_clock_tree_path on hclk``
   * - ``clock_skew.tcl``, ``MEASURE_SKEW_PS=170``
     - ``PASS cmp_partition skew: worst skew 163.4 ps on hclk (slow corner, mode full) against 170 ps``

The skew, insertion and flat timing scripts fail on the design as it stands.

Not run or not checked
----------------------

- No script has read SPEF. The scripts take it (``MEASURE_SPEF``,
  ``FLAT_SPEF_TOP``, ``FLAT_SPEF_PARTITION``) but this path is untried.
- The top has no clock tree, so its skew and insertion figures show only the
  placed, unbuffered clock nets, and the partition's placement-stage views
  give no usable tree latency.
- The skew across partitions is measured from the views, not flat. A flat
  measure would remove the derate pessimism noted above.
- The clock-path slew script counts cell pins only, not the clock ports.
- Flat timing ran once, in the full mode at the slow corner (27 minutes,
  11.3 GB). A first attempt with both corners in one session passed 15 GB
  and was stopped by the machine's memory limit, so the script now loads one
  corner per session. Hold at the fast corner and the reduced and shift
  modes were not run. The worst path is set by the top's missing tree, not
  by the boundary.
