Partition: second sign-off run, on the two-iteration route of run r2
====================================================================

The first whole ``signoff run`` of the partition was killed for memory
before its verdict (runs: Partition, first sign-off run). This run repeats
it on the same layout, run r2's two-iteration route (RTL of 36355a6, 27,885
router violations left), with the configuration, bench and pending list of
6a8c36f, and ran to its end. Its purpose is the verdict and the checks that
never reported the first time. The layout checks were expected to fail.

Run
---

``signoff run signoff/cmp_partition.toml -D results=.../iter1 -j 8``
(signoff 1.6d, ``patience = 4``) took 4 h 32 min. It shared the machine
with the top's routing and the partition's next tree step, and its main
process alone held up to 53 GB, most of it in swap, so the machine swapped
for most of the run. Nothing was killed this time.

Its verdict::

    SIGNOFF FAIL cmp_partition (not signed off): 18 passed; failed: mutants, routing, record;
      open: size, rtl, drc, lvs, slack, electrical;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults


.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time (s)
     - what it found
   * - lock, design, structure, bench, coverage, equiv, placement, grid
     - pass
     - 0 to 486
     - as in the first run
   * - size
     - open
     - 50
     - 179,720 cells without buffers and ties, against 78,000 (pending)
   * - gatesim
     - pass
     - 3,862
     - every run on the synthesized and final netlists, 16 of 16
   * - drc
     - open
     - 4,163
     - the same 7 rules in 112 of 560 windows as in the first run
   * - mutants
     - fail
     - 4,498
     - 28 of 30 over all modules and 18 of 20 in control logic, both bars
       met; the check fails only because the pending row still stood
       (runs: Mutants)
   * - lvs
     - open
     - 6,138
     - 1,595 shorts, as in the first run
   * - power
     - pass
     - 6,309
     - 32.31 mW at TT on the workload run (mode ``full``), 100% of 768,664
       pins annotated; glitch power left out, since the activity has no
       cell delays
   * - crossings
     - pass
     - 6,416
     - 17 of 17, with the stale entry gone
   * - electrical, slack
     - open
     - 6,946, 6,974
     - the figures of the first run (below)
   * - parasitics, corners
     - pass
     - 6,951, 6,970
     - --
   * - rtl
     - open
     - 9,647
     - 9,980 of 30,380 registers' next states not matched (below)
   * - ir
     - pass
     - 12,120
     - 0.26% on VDD and 0.28% on VSS against 1.0%, static, fed over the 28
       M5 pin shapes of each rail
   * - exceptions, clocks, constrained, sdc
     - pass
     - 14,162 to 14,164
     - port skew at most 42 ps against 50 (hclk, SS), clock-pin slew 59.4 ps
       against 60 at TT, 36,802 clock pins in every mode
   * - routing
     - fail
     - 16,290
     - the router's rules: 3,502 shorts, end-of-line keep-out on M2 to M5
       (6,357 on M2) and spacing, from the unfinished route; added to the
       pending list
   * - record
     - error
     - 0
     - ``runs/signoff.csv`` has no row for the partition, since the run was
       started without ``--record``; added to the pending list

Timing is the first run's, since layout and constraints are the same: setup
-1.816 ns at SS (9,793 of 73,559 endpoints), output setup -0.159 ns
(``mfill_rsp_data``), hold -0.448 ns at SS and -0.266 ns at FF on the
channel inputs, which this layout was not repaired for. The shift mode reported for the first time: setup -68.5 ps at SS from
``ch_rst_n`` into the glitch-free mux's synchronizer, hold -387 ps at SS
from ``u_regs.sample_request`` into the first stage of
``u_regs.u_request_sync``, and output hold -318 ps at SS on ``scan_out``
(178 of 595 endpoints), also with no hold repair in this layout.

RTL against the final netlist
-----------------------------

The rtl check again could not pair the register arrays (6,889 RTL
registers, ``u_core.u_write_merge.data[7][510]`` and others, against 6,803
netlist registers with generated names). Synthesizing ``write_merge`` alone
the way the flow does shows the cause: Yosys merges the eight 512-bit
entries of ``data`` into two 2,048-bit memory words before it maps them to
flops, so the flops are named ``data[0][1149]`` and the like, which no RTL
register matches. Mapping the memories before synthesis's own memory passes
took over 18 GB for this one module and was stopped. A smaller change, the memory passes with
``-nordff -nowiden`` ahead of synthesis, had not finished ``write_merge``
after 40 minutes (2.3 GB, against about a minute for the flow's own order)
and was stopped, so no fix is tested yet. Both trials ran outside the flow, on ``write_merge`` alone.

What failed or was not run
--------------------------

- The layout is still the second iteration of detailed routing; drc, lvs,
  electrical and slack fail on it as before and stay on the pending list.
- The mutant check failed only on its stale pending row, which was removed
  after the run; the check itself was not run again.
- ``--record`` was not given, so the record check had nothing to compare
  with and ``runs/signoff.csv`` holds no row yet.
- levels, goals and faults had nothing to judge at this level (no hardened
  block inside, no bounded goal, no planted fault).
- Skew, insertion, clock slew and utilization were not measured again; the
  first run's figures stand (runs: Partition, first sign-off run).
