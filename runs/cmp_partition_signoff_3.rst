Partition: third sign-off run, on run s10's routed layout
========================================================

The first whole ``signoff run`` of a routed layout of the present RTL and
flow. Run s10's layout (five capped router iterations, 3,051 router
violations left; runs: Partition run s10) was judged with the
configuration, bench and pending list of main at 7babf52, from a worktree
of its own, so that the commits of the session did not change the files
under the run.

Run
---

``signoff run signoff/cmp_partition.toml -D results=build/flow/results/asap7/cmp_partition/s10 -j 6 --record``
(signoff 1.6d, ``patience = 4``), started at 14:11. It shared the machine
with the top's global and detailed route and the partition's global
routes. Its main process held up to about 50 GB, nearly all of it in swap,
from the second hour on.

It ran for 4 h 27 min (36.2 GB resident at most) and gave::

    SIGNOFF FAIL cmp_partition (not signed off): 19 passed; failed: clocks, record;
      open: size, routing, drc, lvs, slack, electrical;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Two checks failed outside the pending list. The clocks check found one hclk
port register 114.0 ps from the port registers' mean, and the record check
found the pending row ``cmp_partition:record`` standing although the run
wrote the partition's row of ``runs/signoff.csv`` (20 figures, among them
setup -0.33136 ns, hold -0.19935 ns, 33.011 mW, 32,646 um2 of cells). The
stale row was removed and a row ``cmp_partition:clocks`` added after the
run; the check was not run again.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time (s)
     - what it found
   * - lock, structure, design, bench, equiv, coverage
     - pass
     - 0 to 727
     - bench 15 of 15, equivalence 5 of 5, coverage 3 of 3
   * - size
     - open
     - 56
     - 182,960 cells without buffers and ties, against 78,000
   * - grid
     - pass
     - 3,402
     - 7 of 7
   * - gatesim
     - pass
     - 4,121
     - 16 of 16 on the synthesized and final netlists
   * - mutants
     - pass
     - 4,532
     - both bars met; survivors 14, 30 (all modules), 93, 94 and 106
       (control), listed in the run's notes
   * - rtl
     - pass
     - 5,562
     - 5 of 5: the final netlist of the routed layout against the RTL
   * - drc
     - open
     - 5,915
     - 3 of 11 rules pass in the 112 of 560 windows checked; 143 markers
       in 8 rules (M4.S.2 80, M4.S.1 18, M4.AUX.3 14, V4.S.1-2-3 14, M5.S.2
       8, V3.S.2 5, M3.W.1 2, V3.S.1 2), all between x = 84 and 103 um and
       y = 5 and 8 um, beside the channel pin row
   * - lvs
     - open
     - 6,061
     - 6 of 7; 172 shorts (r2's route had 1,595), the first joining VDD,
       VSS and two signal nets, others joining host request pins
       (``host_req_mask``, ``host_req_data``) to other nets
   * - placement, power, parasitics, corners, crossings
     - pass
     - 6,071 to 7,581
     - crossings 17 of 17
   * - electrical
     - open
     - 7,523
     - 0 of 19: slew on 841 to 5,144 pins per mode and corner, worst
       1.304 ns at SS on the scan enable tree's buffers
       (``scan_en_buffer_0_*``) against 0.32 ns; 2 pins at up to 25.2 fF
       against 23.04
   * - slack
     - open
     - 7,536
     - 35 of 51 (below)
   * - exceptions, constrained, sdc
     - pass
     - 13,684
     - 3, 26 and 33 items
   * - clocks
     - fail
     - 13,684
     - 21 of 27: port skew 114.0 ps at SS (109.3 at TT, 105.7 at FF)
       against 50 ps on hclk, one of 877 port registers,
       ``u_core.u_host_port.u_request.seen`` at 576.4 ps against a mean of
       462.4 ps; not on the pending list, so it fails
   * - ir
     - pass
     - 13,785
     - 0.32% on VDD and 0.34% on VSS against 1.0%, static, fed over the
       28 M5 pin shapes of each rail
   * - routing
     - open
     - 15,836
     - 4 of 27: 3,032 rule markers (the router's own count was 3,051),
       Lef58EolKeepOut 1,306, Short 843, Metal_Spacing 317,
       Lef58SpacingEndOfLine 304, Lef58CutSpacingTable 224, Cut_Short 38;
       no open net of 227,908, nothing above M5
   * - record
     - fail
     - 0
     - the stale pending row (above)
   * - frozen, macros, antenna, rebuilt, levels, goals, faults
     - not applicable
     - --
     - as before; the kit has no antenna rules


Slack items that fail, all on the pending list::

    setup/full/SS: -0.33136 ns, u_regs.idle_threshold[4] to u_regs.hclk_idle_threshold[4]; 943 of 74749 endpoints
    output_setup/full/SS: -0.11281 ns, mfill_rsp_data[31]; 224 of 595 endpoints
    setup/full/TT: -0.057327 ns, meta_rsp_fields[0] to u_core.u_meta_client.u_response.taken_data[0]; 47 endpoints
    output_setup/full/TT: -0.04333 ns, mfill_rsp_data[59]; 5 endpoints
    output_setup/full/FF: -0.020534 ns, mfill_rsp_data[59]; 1 endpoint
    setup/reduced/SS: -0.33136 ns, the same path; 756 endpoints
    hold/shift/SS: -0.19935 ns, u_chan_seq.u_read_fifo.write_gray[3] to g_sync[3].u_write_gray_sync.meta; 193 of 74743 endpoints
    output_hold/shift/SS: -0.091325 ns, chan_cmd_addr[26]; 171 of 595 endpoints

Hold in the full and reduced modes passes at every corner. The shift hold
miss is the one our own sessions did not see until scan_en was left free
in them (runs: Partition run s10).

Against the second run
----------------------

==================  ==============================  ==============================
check               r2 (two iterations, old RTL)    s10 (five iterations)
==================  ==============================  ==============================
router's rules      3,502 shorts and more           3,032 markers, 843 shorts
DRC (windows)       7 rules in 112 of 560 windows   8 rules, 143 markers
LVS                 1,595 shorts                    172 shorts
rtl                 9,980 of 30,380 not matched     5 of 5 items pass
setup at SS         -1.816 ns                       -0.331 ns
hold at FF          -0.266 ns                       met (full, reduced)
slew, worst         3.48 ns                         1.30 ns
==================  ==============================  ==============================

What was not run
----------------

- The checks were not run again after the pending list was changed, so the
  verdict with the new rows is not known.
- The DRC deck ran on 112 of the 560 windows, as sign-off draws them.
- No ECO was run on this layout for the shift hold or the router's markers.
