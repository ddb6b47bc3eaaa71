Partition: hold repair after the tree, channel ports from the pin
==================================================================

The partition's channel ports now count from the clock edge at the pin
(design review S9). On the tree of ``flow/cmp_partition/tree.tcl`` the 131
channel inputs then miss hold by up to 336 ps at the fast corner and 477 ps
at the slow one, because the channel clock reaches their registers that long
after the pin, and the 171 channel outputs miss setup, because their
registers launch as late. We tried to make the hold repair after the tree
converge on this tree, with the flow's repair, with delay cells and with
delay lines laid ahead of the repair, and to clock the channel output
registers early. None of it converged with setup intact, so
``TREE_REPAIR_HOLD`` stays 0 with the reasons in
``flow/cmp_partition/config.mk``, and ``clock.tcl`` is unchanged.

Run
---

Run r2's placement (``3_place.odb``, RTL 36355a6) was taken through the
flow's tree stage by its ORFS target, with ``clock.tcl`` cut after
``tree.tcl``, and the tree was saved. The free ``hclk`` branch came out as in
the balance record::

    free hclk branch, 4 delay buffers at the head: slow 480.1 against 494.8 ps, fast 287.6 against 285.9 ps

Every trial after that ran in an OpenROAD session on the saved tree (4
threads, both corners loaded, placement parasitics, clock wires at the M5
values, mode ``full``, the committed SDC), with the flow's own
``repair_timing_helper`` and its settings (setup margin 0, hold margin
15 ps). Times are wall clock on a machine that was short of memory and
swapping, so they are rough.

Why the hold pass stops
-----------------------

The pass sweeps every endpoint under the hold margin once, in order of
slack, and inserts at most one buffer per driver on that endpoint's path.
The worst endpoint is seen again only in the next sweep, so the worst slack
stays flat for a whole sweep. Total negative slack counts only endpoints
below zero, and most endpoints of a sweep lie between 0 and 15 ps, so the
pass adds thousands of buffers while the total stands still. With the margin
at both corners a sweep holds 14,510 endpoints and takes about 8 minutes.

``repair_timing`` counts every endpoint that it visits against
``-max_passes``, whose default is 10,000 (``info body repair_timing``). The
first sweep is longer than that, so the flow's call ends after it with
RSZ-0064::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -499.635 | -139359.703 | u_chan_seq.u_phy_side.rd_push_data[58]$_DFF_P_/D
         1590 |       0 |     545 |            0 |    +0.6% | -347.608 | -40009.977 | u_chan_seq.u_phy_side.rd_push_data[58]$_DFF_P_/D
        14510 |       0 |   11541 |            0 |    +4.7% | -347.608 | -40008.688 | u_chan_seq.u_phy_side.rd_push_data[58]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11542 hold buffers.

The buffer column falls back to 0 or 1 whenever the pass takes back an
insertion that cost setup, so the tool's count is low (14,094 cells named
``hold*`` were in that database). A later call with ``-max_passes 1000000``
also ended early, inside its second sweep, with the same warning. Calling it
again while the worst slack still gained took the misses down to a few
endpoints (trial D below).

The earlier stall at ``u_free_response.taken_data[19]`` (runs: Partition,
free hclk branch against the gated one) was read at 6,670 iterations, inside
the first sweep. That register is an input pin register behind
``free_rsp_ptr[19]`` and its input buffer. It misses hold by 58 ps at the
fast corner because the port's budget counts from the mean arrival
(``_343309_/CLK``, 246.9 ps) while the register sits on the free branch at
302.8 ps. Its setup slack is +158.8 ps, no net on its path is dont-touch, and
the pass buffers it in every sweep. It is not among the five worst at the
end of trial D.

Channel inputs
--------------

A channel input must reach its register no earlier than the channel clock at
the fast corner (350 ps after the pin) and no later than the clock plus
1,000 less 380 ps of input delay at the slow corner. The hold pass builds
these delay lines one buffer per sweep and driver, and two things break the
window:

- With the delay cells allowed, the pass picks ``HB4xp67_ASAP7_75t_R``, which
  falls in 113 to 155 ps at the slow corner against 35 to 42 ps at the fast
  one, a ratio of about three against 1.6 for the tree. Setup on ``chan_rd_data`` fell to
  -195.2 ps before hold was met (trial B). The LVT delay cell does little
  better in place (83 to 100 ps a cell at the slow corner, trial E), and
  with only the LVT delay cells allowed the pass picks ``BUFx2_ASAP7_75t_R``
  anyway, by delay per area.
- The pass places every buffer of a chain at the midpoint of its driver and
  load, so the 131 chains, some 35 buffers each, stand stacked near the south
  edge. Before legalization setup read -51.1 ps. Detailed placement then
  spread them, with 5 to 8 fF of wire between neighbours, and setup fell to
  -843.6 ps (trial D)::

      chan_rd_data[58] -> 35 x BUFx2_R -> rd_push_data[58]/D
      2166.49 data arrival time, 1322.88 required, slack -843.61 (slow corner)

We then laid the lines ahead of the repair, in the session. For each of the
128 inputs whose input buffer drives a single register (the
``chan_rd_data`` bits), the script read that register's hold slack at the
fast corner and inserted one LVT BUFx2 for every 14 ps (trial F) or 12 ps
(trial G) of the miss and the 15 ps margin, evenly spaced from the input
buffer to the register by ``insert_buffer -load_pins``. LVT BUFx2 slows from
the fast to the slow corner about as the tree does. Before legalization the
lines kept setup where it was, and ``rd_push_data[58]`` kept +206.4 ps of
setup after it, with 26 cells giving 688 ps at the slow corner. But the
south edge is full, legalization moves the cells of some lines further than
others, and the spread of the lines' delays is wider than the window:

- In trial F the repair topped up the short lines with stacked buffers, and
  setup on five of them fell to -209.3 ps (``rd_push_data[34]``).
- In trial G the lines' nets were dont-touch during the repair, so nothing
  topped them up. After legalization some lines missed hold
  (``rd_push_data[5]``, -52.1 ps at the fast corner) and others setup
  (``rd_push_data[27]``, -233.5 ps at the slow corner).
- In trial H the lines were legalized first, timed, topped up where short
  and legalized again, three times, with no hold repair. Once laid and
  legalized, 72 of the 128 lines were short (worst -52.9 ps of hold) and 18
  already too long (worst -113.0 ps of setup). After the top-ups every line
  met hold with 15 ps to spare, and 38 missed setup, by up to 294.3 ps. The
  window is narrower than the spread of the lines' delays on this placement.

Note also that a session with both corners loaded takes the channel clock's
source latency up to the mux output from the other corner: 132.6 ps at the
fast corner, which is the slow corner's figure, and 63.4 ps at the slow
corner, which is the fast one's. The flow therefore sees the channel inputs'
window about 120 ps narrower than a session with one corner loaded, as
sign-off runs it, and the lines are longer than sign-off needs.

Trials
------

Each trial starts from the saved tree after the flow's setup repair, or from
the trial named. Slack in ps, both corners in one session, after detailed
placement.

.. list-table::
   :header-rows: 1

   * - trial
     - worst setup, slow
     - worst hold, fast (total)
     - worst hold, slow
     - hold cells
     - time
   * - tree, no repair
     - -300.2
     - -336.2 (-109,875)
     - -476.8
     - --
     - --
   * - setup repair only (the flow before this change)
     - -49.8
     - -336.2 (-109,720)
     - -476.8
     - --
     - 469 s
   * - A: delay cells allowed, one call as in ``repair.tcl``
     - -46.4
     - -265.9 (-39,409)
     - -342.8
     - 14,094 HB4xp67_R
     - 945 s with setup
   * - B: A, then one call with ``-max_passes 1000000``
     - -195.2
     - -59.7 (-9,371)
     - -24.4
     - 14,922 HB4xp67_R
     - 55 s
   * - C: LVT delay cells only, one call with ``-max_passes 1000000``
     - -51.1
     - -276.8 (-34,137)
     - -355.3
     - 17,802 BUFx2_R
     - 549 s
   * - D: C, then calls while the worst hold gains
     - -843.6
     - -8.3 (-33)
     - +4.7
     - 21,131 BUFx2_R
     - 98 s
   * - E: lines of HB4xp67_L at 30 ps a cell, no repair
     - -381.1
     - -312.5 (-67,668)
     - -429.7
     - 1,534 HB4xp67_L
     - 15 s
   * - F: lines of BUFx2_L at 14 ps a cell, then one call and calls while the worst hold gains
     - -209.3
     - -8.1 (-27)
     - +4.9
     - 3,208 BUFx2_L, 17,718 BUFx2_R
     - 816 s
   * - G: lines of BUFx2_L at 12 ps a cell, dont-touch during the repair, one call and calls while the worst hold gains
     - -233.5
     - -52.1 (-1,561)
     - -7.4
     - 3,730 BUFx2_L, 17,040 BUFx2_R
     - 905 s
   * - H: lines of BUFx2_L, legalized, topped up and legalized again three times, no repair
     - -294.3
     - -312.5 (-67,655)
     - -427.6
     - 4,029 BUFx2_L
     - 207 s

Trial A has the early branch below (its setup repair ran after the branch);
trials C and D start from the branch placed on the setup-repaired tree. In
trial D before legalization, three calls read -13.1, -8.1 and -8.1 ps at the
fast corner. Trials E and H run no hold repair, so their worst hold lies on
the inputs that fan out. The five worst hold misses that trial D leaves (of -33 ps in
all) are on ``hclk`` input pin registers:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold, fast (ps)
   * - ``u_core.u_line_seq.u_free_request.out_data[0]``
     - -8.26
   * - ``u_core.u_line_seq.u_free_request.out_data[1]``
     - -8.25
   * - ``u_core.u_line_seq.u_free_response.taken_data[0]``
     - -7.82
   * - ``u_core.u_line_seq.u_free_request.out_data[32]``
     - -5.62
   * - ``u_core.u_line_seq.u_free_response.taken_data[17]``
     - -0.95

Channel outputs
---------------

Where the launch edge goes, for ``chan_wr_valid`` at the slow corner on the
tree after setup repair (``report_checks -path_delay max -to chan_wr_valid
-format full_clock_expanded``):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - ``ch_fast_clk`` pin, driver and wire
     - 31.3
     - 31.3
   * - two BUFx24 on ``ch_fast_clk`` ahead of the clock mux
     - 64.3
     - 95.6
   * - clock mux ``u_clock_mux.u_out`` (AO22x2)
     - 37.4
     - 133.0
   * - scan mux ``u_ch_scan_mux.u_mux`` (AO22x2, 89 ps slew) and wire
     - 73.1
     - 206.0
   * - two BUFx24 on the free channel net ahead of the root gate
     - 70.0
     - 276.0
   * - root gate ``u_ch_gate.u_icg`` (ICGx1)
     - 35.3
     - 311.3
   * - five tree stages to ``clkbuf_leaf_172_ch_clk_gated``
     - 179.1
     - 490.4
   * - clock to output, inverter and output buffer, as sized by the setup repair
     - 96.0
     - 586.4

The port requires the bit by 540 ps (1,000 less 430 and 30 ps), so the path
misses by 46.4 ps, and the worst channel output by 49.8 ps
(``chan_wr_data[70]``).

We moved the clock pins of the 171 registers behind the ``chan_`` outputs
(traced back from each port through its output buffer and inverter) to a
branch of their own on the root gate's output: a BUFx24 beside the gate and
16 BUFx12f leaves, one for each group of up to 16 registers, placed at the
group's centre, up to 98.6 um from the gate.

.. list-table::
   :header-rows: 1

   * - slow corner (ps)
     - tree
     - early branch
   * - root gate output
     - 311.3
     - 326.8
   * - ``chan_wr_valid`` register clock pin
     - 490.4
     - 443.4
   * - ``chan_wr_valid`` slack, same sizing
     - -46.4
     - +1.1
   * - worst channel output, same sizing
     - -49.8
     - -28.8
   * - worst channel output after the flow's setup repair
     - -49.8
     - -44.7
   * - worst path into the moved registers
     - --
     - +209.7 (``chan_cmd_valid``)

A first try with the trunk buffer at the registers' centre loaded the ICGx1
with 14 fF of wire, which gave 110 ps at the gate and 220 ps of slew, and
the registers launched later than before (507.0 ps). The branch beside the
gate gains 47 ps at the register, but it has costs, and it was not kept:

- The extra BUFx24 on the gate's output delays every gated channel register
  by 15.5 ps.
- The leaf of ``chan_wr_valid`` sees 115 ps of slew at its input, over the
  SDC's 100 ps for clock paths.
- The flow's setup repair works on the worst path only
  (``TNS_END_PERCENT = 0``) and stopped at -44.7 ps, so the gain did not
  reach the flow's result.
- Sign-off holds the registers on port paths to 30 ps of their mean at every
  corner, and the moved registers stand 47 ps apart from the channel input
  registers. The partition's sign-off configuration would need them listed
  as registers clocked apart for pin timing.

The remaining launch delay lies ahead of the gate: the two BUFx24 that the
tree builder put on ``ch_fast_clk`` and the two on the free channel net add
134 ps at the slow corner, and the scan mux, which drives a long wire, 73 ps.

What follows
------------

- Buffer lines do not fit the channel inputs' window on this placement as
  the flow times it (trial H). A session with one corner loaded at a time, as
  sign-off runs it, gives the window about 120 ps more, and the lines could
  be sized in such sessions. A shorter channel clock shrinks the need
  itself: 134 ps of it at the slow corner lies in the four BUFx24 ahead of
  the root gate (Channel outputs, below).
- Apart from the channel inputs, repeating the hold call while its worst
  slack gains brings every endpoint to within 8.3 ps at the fast corner. The
  rest are ``hclk`` input pin registers, whose input delay counts from a
  reference register 56 ps earlier at the fast corner than the free branch
  that clocks them.
- The channel outputs need the 134 ps ahead of the root gate, or a setup
  repair that works on every channel output.

Not run, not checked
--------------------

- No trial ran inside the flow's tree stage: the stage was run through
  ``tree.tcl`` only, and the trials in sessions on its saved database.
- Every figure comes from a session with both corners loaded and placement
  parasitics. Nothing was routed or extracted, no one-corner session and no
  sign-off run was made, and the reduced and shift modes were not read.
- The clock-pin slew, skew and insertion scripts were not run on the trials.
- Trials C to H start from a tree whose setup was repaired once already, and
  trials C and D have the early branch placed after that repair, which is
  not the flow's order.
