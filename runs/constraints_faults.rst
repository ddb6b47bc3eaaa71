Constraints: faults found by the flow, at both levels and in all modes
=====================================================================

We read both SDCs in OpenROAD on the placed partition and on its clock-tree
database (an older netlist with the same ports), with the flow's slow and fast
Liberty, in each mode, and on the placed top with the partition's views. We
then ran sign-off's early check on both levels with the new SDCs, the top's
with views written from the new partition SDC. Slack figures rest on placement
parasitics, and those of the top on the partition's views, so they are
estimates.

One clock per register
----------------------

Case analysis on the select pins of the glitch-free mux (A2 and B2 of its
AO22) and on ``scan_mode`` did not stop the deselected clock. OpenSTA keeps
the arc of an AO22 input live when only its partner input is held at 0, and
``report_disabled_edges`` listed no arc of ``u_out``::

    Warning: There are 4371 register/latch pins with multiple clocks.
    combo {ch_fast ch_slow}: 4371                      (full, placed)
    combo {ch_fast ch_fast_mux ch_slow}: 4371          (full, after the tree)
    combo {hclk scan_clk}: 28653                       (shift, placed)

After the tree the master also ran on past its generated clock. Each mode now
disables the arc of the clock that it deselects, at the glitch-free mux in
full and reduced and at the three scan muxes in shift, and the master of
``ch_fast_mux`` or ``ch_slow_mux`` is stopped at the loads of the mux output.
Stopping it on the output pin itself lost the generated clock's source latency
(STA-1062, every channel arrival 200 ps early). At the top, shift cuts
``hclk`` and ``ring_clk`` at the two scan muxes of ``u_clocks``.

Scan out in shift
-----------------

Each chain ends in a lockup latch that opens on the falling edge, and a 5 ns
output delay against the rising edge left it nothing. Between partitions the
next flop takes the bit on the following rising edge, so the partition now
shares that half cycle: 1.5 ns from the latch to ``scan_out``, 2 ns for the
top's wire, and 1.5 ns from ``scan_in`` to the first flop. ``scan_out`` is
stated against the falling edge (8.5 ns before the next one) and ``scan_in``
carries 8.5 ns against the rising edge.

The top's ``scan_out`` pins keep 5 ns against the rising edge. The chains
there end in u_part7's lockup latch (0 to 7) or in the top's own (8 and 9),
so they still miss. The fix is in the top's stitching and is not made here.
A chain that drives a chip pin must end on a rising-edge flop: chains 8 and 9
without the tail lockup latch, and chains 0 to 7 through one flop on the
top's scan clock root between ``u_part7/scan_out[i]`` and ``scan_out[i]``,
placed near the pin. The last net to ``scan_out[7]`` also has 1.37 ns of
slew (140 fF over the die) and needs repeaters. The top's figure for
``scan_out[7]`` starts from an arrival of -171 ps at ``u_part7/scan_out[7]``
that is not explained (see the views below), so the miss may be larger.

Inputs without a clock
----------------------

In full and reduced, ``check_setup`` lists 16 inputs without an input delay
(``hrst_n``, ``ch_rst_n``, ``ring_rst_n``, ``chan_rate_ack``, ``part_id[2:0]``,
``scan_in[7:0]`` and ``scan_clk``), 8 outputs without an output delay
(``scan_out[7:0]``) and 8 unconstrained endpoints, the SI pins of the first
flop of each chain. None has a clock in these modes. Each of these inputs and
outputs has a ``set_max_delay`` bound, which ``check_setup`` does not count,
and the SI pins are bounded for setup and have no hold check (reduced, after
the tree)::

    u_core.u_read_buffer.ring[1][333]$_DFFE_PP_/SI   required  967.96  arrival 214.98  slack 752.97
    scan_out[6] (output)                             required 1000.00  arrival 381.04  slack 618.96

``scan_clk`` only reaches the deselected inputs of the scan muxes there. The
SDC now says so beside each group.

Resets
------

The top's 1 ns bound on the resets stood for a clock period and missed by
1,189 ps on ``ring_rst_n``, which crosses 1.4 mm to ``u_part7``. A reset only
needs every synchronizer that it serves to be asserted together for two edges
of the slowest clock, within its minimum low time. The bound is half of what
remains: 8.5 ns for ``hrst_n`` and ``ch<i>_rst_n`` ((20 - 2 x 1.5) / 2) and
20 ns for ``ring_rst_n`` ((60 - 2 x 10) / 2). The partition keeps 1 ns as its
share. The bound keeps the recovery check at the synchronizers' clear pins::

    u_clocks.u_hrst_hclk.meta$_DFF_PN0_/RESETN               required 8505.76  arrival 445.75  slack 8060.01
    u_clock_ctrl.u_ch_ch_rst_sync.held$_DFF_PN0_/RESETN      required 1021.01  arrival 198.63  slack  822.37

Functional scan paths at the top had the same 1 ns, which ``scan_out[7]``
missed by 856 ps on the same wire. They carry nothing in these modes and now
get the 5 ns half period that the same wires have in shift.

The partition's views
---------------------

The views were written in the full mode, so the channel ports had arcs against
``ch_fast_clk`` only, and the top's reduced mode saw a slow-to-fast crossing.
With ``VIEW_SDC=1`` the SDC keeps scan off, leaves the mux select free and
creates no generated clock, so every channel port has arcs against both clock
pins. It sets no driving cell, since ``write_timing_model`` counts one into
every arc.

At the top each channel's two clocks now meet at the partition pins in both
rates. Logically exclusive clock groups take the bound away, and sign-off's
constrained check refused them, so the top bounds those paths by 1 ns both
ways with no hold check.

The Makefile's ``abstract`` target does not pass ``VIEW_SDC`` yet. The views
of this record were written by our own OpenROAD session, one corner at a
time, with ``write_timing_model`` as the flow's abstract step runs it, from
the placed partition. That session also disabled the lockup latches' D to Q
arc, which we took for the cause of a negative clock-to-output time at
``u_part7/scan_out[7]`` in the top's reports (-171 ps after its ``ring_clk``
edge, and -69 ns after ``scan_clk`` in the trial below). The views hold
126.8 ps for that arc with and without it, so the disable is gone from the
SDC, and the negative arrival at the top is not explained yet.

A trial with ``scan_mode`` also free put ``scan_clk`` arcs into the views, so
that the top's shift mode could time the partitions' scan ports. Sign-off then
found clock pins of the views without a clock in every mode (``scan_clk`` in
full and reduced, the functional clocks in shift), so the views stay
functional. The top's shift mode therefore times the partitions' scan ports
against their functional arcs, which says nothing about shift.

Results
-------

Partition figures are from the placed database, with ideal clocks, unless
marked as after the tree. Top figures are from the placed top on the
partition's views.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - partition, clock pins with two or more clocks: full, reduced, shift
     - 4,371, 4,371, 33,269
     - 0, 0, 0 (after the tree; shift also placed)
   * - partition, worst ``scan_out`` slack in shift
     - -404.0 ps
     - +1,096.0 ps (+1,067.8 ps after the tree)
   * - partition, worst reset bound slack (reduced, after the tree)
     - --
     - +773.6 ps
   * - top, clock pins with two clocks in shift
     - 7,677
     - 0
   * - top, ``ring_rst_n`` to ``u_part7`` (full)
     - -1,188.6 ps
     - +17,846.8 ps
   * - top, ``hrst_n`` worst (full)
     - -373.4 ps
     - +7,160.7 ps
   * - top, ``scan_out[7]``, ``[8]``, ``[9]`` in shift
     - -1,880.5, -755.5, -727.5 ps
     - -1,885.6, -755.5, -727.5 ps, until the stitching change

Sign-off's early check on the placed partition passed every check that it
runs (sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3). On the placed
top with the new views, the slow-to-fast crossings of the reduced mode are
gone, and the only failure was the pending row that they had left empty::

    before  OPEN  constrained  25 of 26 items passed
            fail crossings/reduced: ch0_slow to ch0_fast: no bound on the paths to
            u_part0/chan_cmd_ready, u_part0/chan_rd_data[0] and 129 more; ... and 4 more
    after   FAIL  constrained  26 of 27 items passed
            fail pending/crossings/reduced: nothing fails under the pending row
            early/hearne_cmp:constrained:crossings/reduced: remove the row
            PASS  exceptions 3 of 3, sdc 47 of 47

With the row removed, the early check on the placed top gives SIGNOFF
PARTIAL with every check that it runs passed (constrained 26 of 26, sdc 47 of
47, exceptions 3 of 3). Sign-off notes that the hold exception on the scan links
between partitions includes paths within one clock (``hclk``), so the SDC
gives the reason in place: with ``scan_en`` held at 0 no scan flop captures
SI. A first trial with logically exclusive groups in place of the 1 ns bounds
failed the constrained check on every channel in both rates.

What was not run
----------------

- No full sign-off run at either level, so slack, port budgets against the
  mean clock arrival, clock slew and the ``-clock_fall`` budget of
  ``scan_out`` as sign-off reads it are not judged.
- The views were not written by the flow's own ``abstract`` target, which
  does not pass ``VIEW_SDC`` yet, and not from a routed partition.
- The shift-mode paths from ``scan_in`` to the first flop of each chain show
  no path in OpenSTA, because the first flops sit behind root gates whose test
  enable is held at 1 and OpenSTA passes no clock through such a gate. Their
  1.5 ns budget is therefore not measured here.
- On the partition's clock-tree database, the shift bound from ``ch_rst_n``
  to the glitch-free mux flops (6 ns) misses by 36 ps, and shift hold at the
  fast corner misses by up to 380 ps into ``u_regs``. Both are on a database
  from before hold repair and were left as they are.
