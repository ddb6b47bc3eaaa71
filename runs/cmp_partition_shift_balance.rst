Partition, scan clock branches balanced in shift
================================================

In shift ``scan_clk`` enters the partition through one port buffer and
reaches every register through the scan mux of its domain
(``u_clock_ctrl.u_hclk_scan_mux``, ``u_ch_scan_mux`` and
``u_ring_scan_mux``). Behind its mux the hclk tree is by far the deepest,
so the channel and ring registers are clocked several hundred picoseconds
before the hclk registers. Paths that are asynchronous crossings in the
functional modes, bounded there by ``set_max_delay`` without a hold check,
are then paths within ``scan_clk`` with that much clock skew, and the
shift-mode hold repair pads their data paths. On run s10 it put ten delay
cells on ``u_regs.idle_threshold[4]`` to ``u_regs.hclk_idle_threshold[4]``,
which then missed its functional bound of 1,000 ps by 331.4 ps at SS
(runs: Partition run s10).

We now move the channel and ring registers instead. After the free hclk
branch is balanced, the tree step sources
``flow/cmp_partition/shift_balance.tcl``, which puts a chain of
``BUFx2_ASAP7_75t_R`` on the ``scan_clk`` branch into the scan input (B1)
of ``u_ch_scan_mux`` and of ``u_ring_scan_mux``. The hclk branch and the
functional inputs of the muxes are left alone, so no functional clock
passes the new cells. The chains stand at their muxes and are legalized
with the rest of the step.

The tree step runs in a functional mode, in which ``scan_clk`` is no clock.
For its measurement the step creates a clock on ``scan_clk`` and sets
``scan_mode`` to 1, as in shift, and takes both back when it is done. The
mean arrival of each domain's flops is the arrival at its mux output plus
the mean of its tree below the mux, which the chains do not change, so
only the three mux outputs are timed again while cells are added. The
step places one cell, measures its delay at both corners, adds the count
that the gaps ask for, then moves one cell at a time towards the count
that the new gaps ask for, four steps at most. The count brings the
domain nearest the hclk registers at the slow corner and never lets it
pass them by more than 30 ps at either corner.

Trial on s11's tree step
------------------------

The step ran on a copy of ``4_cts.odb`` of partition run s11 (the present
RTL, after s11's whole tree step), in an openroad session of its own at 2
threads with both corners, the full-mode SDC with the tree built, the
flow's M5 values for clock wires and the flow's DONT_USE list, as the tree
step has them. It took 11 minutes after loading::

    shift balance, before: slow hclk 743.5, channel 615.8, ring 337.4 ps; fast hclk 442.8, channel 342.2, ring 165.0 ps
    shift balance, channel: 4 BUFx2_ASAP7_75t_R, slow 38.4, fast 18.8 ps a cell
    shift balance, ring: 15 BUFx2_ASAP7_75t_R, slow 38.3, fast 18.2 ps a cell
    shift balance, legalized: slow hclk 744.4, channel 732.6, ring 742.2 ps; fast hclk 443.4, channel 400.1, ring 364.0 ps
    shift balance, channel: 4 cells, the farthest 0.5 um from the mux
    shift balance, ring: 15 cells, the farthest 1.5 um from the mux

Legalization moved seven other cells beside the ring mux (four hold
buffers, a buffer and two inverters, by 1.0 um at most). A dump of every
instance, location and pin connection of both databases (odb only, no
timer) differs in the 19 new cells and their nets, in the B1 pins of the
two muxes, which moved from the ``scan_clk`` net to the chains, and in
those seven locations, and in nothing else. The session's
full-mode worst slack, both corners loaded, was -70.54 ps (setup) and
+0.74 ps (hold) before and after the step.

We judged both databases one corner a session with placement parasitics
and the platform's layer values, ``scripts/measure/shift_skew.tcl`` in
shift and ``scripts/measure/insertion.tcl`` in the full mode::

    MEASURE_DB=<copy>.odb MEASURE_STAGE=4 SIGNOFF_MODE=shift SDC_SCAN_EN_FREE=1 MEASURE_CORNER=slow \
      openroad -exit -no_init -no_splash -threads 2 scripts/measure/shift_skew.tcl

Arrivals are late rising arrivals of ``scan_clk`` in ps, means over the
flops behind each mux (32,721 hclk, 4,415 channel, 244 ring), with the
verdict lines of the two slow-corner sessions::

    before, slow:  hclk 763.3, channel 622.7, ring 336.7
    after, slow:   hclk 764.1, channel 738.8, ring 736.9
    FAIL cmp_partition shift_skew: channel 140.6 ps, ring 426.6 ps against 30 ps; slow corner, estimate parasitics: channel 140.6 ps before hclk, ring 426.6 ps before hclk; lockup links' hold -309.0 ps; shift hold -421.5 ps (298 endpoints)
    PASS cmp_partition shift_skew: slow corner, estimate parasitics: channel 25.3 ps before hclk, ring 27.3 ps before hclk; lockup links' hold 40.9 ps; shift hold -92.8 ps (48 endpoints)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - channel and ring registers before the hclk registers, slow
     - 140.6 and 426.6 ps
     - 25.3 and 27.3 ps
   * - the same, fast
     - 114.1 and 303.8 ps
     - 57.2 and 107.5 ps
   * - spread of all flops' arrivals in shift, slow (earliest to latest)
     - 469.4 ps (334.7 to 804.1)
     - 93.2 ps (711.8 to 805.0)
   * - the same, fast
     - 355.7 ps (162.6 to 518.3)
     - 159.4 ps (359.5 to 518.9)
   * - shift hold, slow: worst, total, endpoints
     - -421.5 ps, -16,315.5 ps, 298
     - -92.8 ps, -1,410.2 ps, 48
   * - shift hold, fast
     - -337.5 ps, -35,639.9 ps, 1,074
     - -164.0 ps, -13,450.4 ps, 734
   * - lockup latch hold, worst, slow
     - -309.0 ps (``scan_lockup_7_9`` to ``scan_out[7]``)
     - +40.9 ps (into ``scan_lockup_1_2``, unchanged)
   * - the same, fast
     - -252.0 ps (``scan_lockup_7_9`` to ``scan_out[7]``)
     - -84.8 ps (the same)
   * - full-mode insertion, slow: hclk, ch_fast, ch_slow, ring_clk
     - 477.4, 401.8, 401.3, 149.0 ps
     - 477.4, 401.5, 400.9, 147.5 ps
   * - full-mode insertion, fast
     - 326.9, 246.8, 246.2, 92.0 ps
     - not measured
   * - cells
     - --
     - 19 ``BUFx2_ASAP7_75t_R``

Before the step the worst shift hold paths at the slow corner were the
ring-to-hclk crossings: ``u_regs.u_request_sync.meta`` (-421.5 ps),
``u_regs.u_hclk_threshold_sync.meta`` (-395.2 ps) and
``u_regs.hclk_idle_threshold[4]`` (-389.5 ps), the last the path of s10's
padding. After it the slow corner reads (endpoint, required, arrival,
slack)::

    u_core.u_read_return.raw[13][26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  771.00  678.18  -92.82 (VIOLATED)
    u_regs.u_request_sync.meta$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  805.41  734.24  -71.17 (VIOLATED)
    u_chan_seq.u_read_fifo.g_sync[5].u_write_gray_sync.meta$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  767.58  709.94  -57.64 (VIOLATED)

The first, from ``scan_in[2]``, is the chain input's own hold against the
mean arrival, which ``grt_shift.tcl`` buffers. The read FIFO's write-pointer synchronizers are
the paths that sign-off's timing group failed on s10's route (-199.4 ps).
At the fast corner the ring crossings lead with the rest of the ring's
skew::

    -164.0 ps  u_regs.sample_request$_SDFFE_PN0P_/QN -> u_regs.u_request_sync.meta$_SDFF_PN0_/D
    -148.6 ps  u_regs.idle_threshold[4]$_SDFFE_PN1P_/QN -> u_regs.hclk_idle_threshold[4]$_SDFFE_PN1P_/D

Of the ten lockup latches, eight end a chain at ``scan_out`` and two join
segments of different trees (``scan_lockup_0_0`` from the channel tree to
the hclk tree, ``scan_lockup_7_8`` from the hclk tree to the ring tree).
Those two keep about half a cycle of hold on their far side (4,856.1 and
5,606.4 ps before, 4,959.3 and 5,207.1 ps after, slow) and their input hold
does not change (49.6 and 60.1 ps). The tail latch of chain 7 is clocked like
the chain's last flop, a ring register, so its early clock failed the
output's hold against the mean arrival. It now passes at the slow corner.

The functional clocks do not pass the chains, but their latest arrivals
moved by up to 1.5 ps (ring_clk). OpenSTA keeps one slew per pin over all
live arcs, and the scan input's arc of each AO22 stays live in the
functional modes, so the slow edge of the long ``scan_clk`` net at B1 set
the slew at the mux outputs. The chains drive B1 from beside the mux and
the output slew now comes from the functional input. Hold in the full mode
was not read one corner a session.

Not run or not checked
----------------------

- The committed step names its shared settings as global variables, since
  ``clock.tcl`` is sourced inside a procedure of the flow. The trial
  sourced it at the top level. The step has not yet run inside ``make cts``.
- The full-mode insertion after the step at the fast corner and the hold
  repair in shift with and without the chains (``repair_timing -hold``)
  were not run: the machine's swap stayed above 40 GB for the rest of the
  session, and one session was stopped for it.
- No route, extraction or sign-off run has the chains.

Weaknesses
----------

- The fast corner keeps 57.2 ps (channel) and 107.5 ps (ring) of the gap.
  The chain cells slow down about twice from FF to SS, while the gaps that
  they close grow only 1.2 to 1.4 times, since much of the hclk tree's
  extra delay is wire. An LVT buffer would leave somewhat less.
- The step's own figures put the domains 14 to 28 ps nearer the hclk
  registers than the measurement does (channel 11.8 and ring 2.2 ps
  before hclk at the slow corner, against 25.3 and 27.3 ps). The tree step times clock wires
  with M5 values and the measurement with the platform's, and the long
  ``scan_clk`` net from the port buffer to the hclk mux is routed as a
  signal net, since it is no clock in the functional modes.
- The first cell of a chain measured 38 ps at the slow corner, later cells
  about 27 ps, so the ring took all four single steps to reach its count.
- The shift mode's one clock spans every register, so its skew falls under
  the 80 ps per domain target. The measurements of ``make measure`` read
  skew in the full and reduced modes only.
