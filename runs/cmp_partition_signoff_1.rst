Partition: first sign-off run, on the two-iteration route of run r2
===================================================================

This is the first ``signoff run`` of every check on a routed partition. It
ran on run r2 (RTL of 36355a6, flow of 10f54d8) after only two iterations of
detailed routing, with 27,885 router violations left (runs: Partition,
second pass), so the layout checks were expected to fail. The run shows
which checks pass on this design at all, how long each takes at 200,000
cells, and the misses that the next partition run must close. The
constraints and sign-off configuration were those of commit 3127594, which
already counts the channel ports from the pin (runs: Channel port budgets),
while the layout was built on the old budgets.

Layout
------

Fill and the final report had run on the routed database of the second
iteration before the route was stopped. The GDS was streamed from its
``6_final.def`` with ``make do-gds`` in a variant of its own (``iter1``),
42 seconds. A first try read the DEF through a link into another folder,
and KLayout lost every via with only a warning ("Invalid via name"), as the
sign-off command's notes on closing warn (Every kit). The DEF was then copied
next to the layer file.

A second detailed route from the same global route, meant to run to the
end, was started at 8 threads and stopped by hand after 1 h 40 min in its
second iteration. The router held about 47 GB resident with up to 37 GB in
swap and took 83 minutes for the first iteration (43 in the earlier restart),
because the sign-off run and the top's tree shared the memory. The sign-off
run could not have run beside it, and the route would not have ended in the
time left, so the sign-off run got the machine. The router was slowed
further by swap traffic of about 150 MB/s each way, which fell once the
kernel's compressed swap cache was switched on (a machine setting, not part
of the repository).

The routed partition, whole and a 3 um square at its centre, from
``make picture-routed`` on this GDS (M1 grey, M2 blue, M3 green, M4 orange,
M5 magenta):

.. image:: cmp_partition_routed.png

.. image:: cmp_partition_routed_detail.png

Run
---

``signoff run signoff/cmp_partition.toml -D results=.../iter1 -j 8 --record``
(signoff 1.6d, ``patience = 4``). An earlier start beside the router was
stopped after its first checks. This run was ended after 2 h 52 min by the
machine's out-of-memory killer, which took its main process while the CI
check of the landing ran its mutant proofs beside it (over 14 GB each), so
it wrote no ``report.json`` and no verdict. The checks below are those that
had reported by then, from its printed lines; clocks, sdc, constrained,
exceptions, power, ir, routing, levels, goals, faults and record never
reported.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time (s)
     - what it found
   * - lock, design, structure
     - pass
     - 0, 104, 74
     - the five unread address bits are listed, as the interface states
   * - size
     - open
     - 56
     - 179,720 cells without buffers and ties, against 78,000 (pending)
   * - bench, coverage, equiv
     - pass
     - 307, 379, 315
     - equivalence compared with ``scan_en`` at 0, scan outputs left out
   * - gatesim
     - pass
     - 3,650
     - every run of the bench on the synthesized and final netlists
   * - mutants
     - fail
     - 4,555
     - 25 of 30 over all modules (bar 26), control logic passed (runs: Mutants)
   * - drc
     - fail
     - 4,192
     - 7 rules on M4, M5, V3 and V4 in the 112 windows checked (below)
   * - lvs
     - fail
     - 5,176
     - 1,595 shorts, traced from the GDS's metal to the cells' pins
   * - grid, placement, parasitics, corners
     - pass
     - 5,243, 5,703, 7,383, 7,402
     - --
   * - crossings
     - fail
     - 5,781
     - one entry matched nothing (below); 17 of 18 items passed
   * - electrical
     - fail
     - 7,385
     - slew on 8,822 pins (SS), capacitance on 30 pins
   * - slack
     - fail
     - 7,413
     - below
   * - rtl
     - fail
     - 9,759
     - 9,973 of 30,371 registers' next states not matched to the RTL (below)

DRC, in the 112 of 560 windows that the deck ran on::

    M4.AUX.3   357  M4 may not bend
    M4.S.1     256  vertical spacing between M4
    M4.S.2     214  horizontal spacing between M4
    V4.S.1-2-3  44  spacing between V4
    M5.S.2      24  vertical spacing between M5
    V3.W.1       5  width of V3
    V3.S.2       3  corner-to-corner spacing of V3

and 45,131 markers in 14 rules that stock blocks break too, which the check
does not judge. These are the router's last violations (Lef58EolKeepOut,
spacing and shorts on M2 to M5 after the second iteration). LVS found the
same shorts: 1,595, some between signal nets and a few to the supplies.

Timing, from sign-off's extraction of the same layout:

.. list-table::
   :header-rows: 1

   * - mode ``full`` (ns)
     - SS
     - TT
     - FF
   * - setup
     - -1.816, 9,793 of 73,559 endpoints
     - -1.341, 652
     - -1.179, 197
   * - output setup
     - -0.159, 215 of 595
     - -0.094, 8
     - -0.051, 5
   * - hold
     - -0.448, 1,252 of 73,542
     - -0.330, 1,542
     - -0.266, 2,599

The worst setup path ends at ``u_core.u_line_seq.entry_held[365]``, whose
input pin sees 3.48 ns of slew, the worst of the electrical check as well.
The worst hold paths are the channel inputs (``chan_rd_data`` into
``u_chan_seq.u_phy_side.rd_push_data``), now timed from the pin, which this
layout was not repaired for. The worst output setup is ``mfill_rsp_data``,
registered at the pin with 700 ps of output delay. The mode ``reduced``
gives the same worst paths.

Crossings
---------

The entry for the glitch-free mux's enables as read by the channel
sequencer (``fast_on``, ``slow_on`` into ``u_chan_seq.u_phy_side``'s
synchronizers) matched no crossing: the SDC times that path within one
clock family, so the check does not count it as a crossing. The entry was
removed from the configuration after this run; the synchronizers stay.

RTL against the final netlist
-----------------------------

The check pairs the final netlist's registers with the RTL's by name and
compares their next states. 6,897 registers of the RTL have no partner
(``u_core.u_write_merge.data[7][510]`` and others of the register arrays)
and 6,814 of the netlist's have only generated names (``_343276_`` and
others), so the next states of 9,973 registers, among them the channel
queue's ``beat_slot`` entries that read those arrays, could not be shown
equal. The proof of the final netlist against the synthesized one
(``equiv``) passed, so the loss is in synthesis, which writes some array
registers without their RTL names. Not yet mended.

Own measurements
----------------

The project's scripts on the same database with sign-off's SS and FF
parasitics, mode ``full``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - slow
     - fast
   * - hclk skew in the partition
     - 80 ps
     - 113.7
     - 83.8
   * - insertion, hclk (partition share)
     - 320 ps
     - 535.1
     - 347.9 (reported only)
   * - insertion, channel clock
     - 420 ps
     - 450.0 (``ch_fast``), 449.1 (``ch_slow``)
     - 266.4 (reported only)
   * - clock-pin slew
     - 100 ps
     - 194.4 on 76 pins
     - 199.3 on 73 pins
   * - SLVT share
     - 25%
     - 0.51% of 204,339 cells
     - --
   * - utilization
     - 54% at the start of placement
     - 58.8% (30,727 um2 of 52,299 um2, fill left out)
     - --

The slew misses are on the leaf buffers of the free hclk branch
(``clkbuf_leaf_*_hclk_free_regs``) as the flow's tree built them in run r2,
which came before ``tree.tcl``. The channel clock comes within 30 ps of its
insertion budget on the extracted layout (483.5 ps with placement
parasitics).

What failed or was not run
--------------------------

- The layout is the second iteration of detailed routing, with 27,885
  router violations; no route to the end was made.
- The run has no verdict: it was killed for memory before clocks, sdc,
  constrained, exceptions, power, ir, routing, levels, goals, faults and
  record reported, and ``--record`` wrote nothing.
- Skew, insertion and slew were measured in mode ``full`` only.
