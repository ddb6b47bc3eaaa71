Channel port budgets
====================

Design review S9: the top's tree could not repair hold at the partitions'
``chan_rd_data`` pins. This record shows why, and what the partition's
channel ports give when both levels count their budgets from the same edge.

Cause
-----

The top holds no register on a channel clock, and its channel clock pins go
straight to the partitions' pins (specification, Clocks and modes). The procedure
``at_mean_arrival``, which both levels' SDCs use, counts a port from the mean clock arrival
at the level's own registers, and leaves hardened blocks out of that mean.
At the top the channel ports therefore count from the clock edge at the
pin. The partition counted its channel ports from the mean arrival at its
own registers, about 350 ps (fast) to 520 ps (slow) after its pin, so each
level met a budget that the other did not share: the partition took its
channel inputs to change no earlier than its registers' clock, and the top
let them change at the clock edge at the pin.

Both levels now count the channel ports from the edge at the pin: the
partition's SDC gives ``set_input_delay`` and ``set_output_delay`` on the
channel ports against the port clock without a reference pin, and the
partition's sign-off configuration marks those port entries as pin timing.
The top's tree step leaves the channel input pins out of its hold repair,
since their hold is now the partition's to meet.

Run
---

One OpenROAD session a budget on the partition's tree database of run r2
(``4_cts``, RTL 36355a6, flow 10f54d8), placement parasitics, both corners
loaded, mode ``full``, with the partition's SDC before and after the change.
The tree has no hold repair (runs: Partition run r2).

.. list-table::
   :header-rows: 1

   * - channel ports, run r2's tree (ps)
     - from the registers' mean (old)
     - from the pin (new)
   * - inputs (131), worst hold, fast
     - -33.2 (131 endpoints)
     - -351.5 (311 endpoints)
   * - outputs (171), worst setup, slow
     - met (no failing path)
     - -175.9 (171 endpoints, ``chan_wr_valid``)
   * - channel clock network delay at the input registers, fast
     - --
     - 351.2

The worst input path, from the pin::

    0.00     clock ch_fast (rise edge), network delay 0.00
    15.32    data arrival time
    351.23   clock ch_fast_mux network delay (propagated)
    366.76   data required time
    -351.45  slack (VIOLATED)

and the worst output path leaves ``u_chan_seq.u_phy_side.chan_wr_valid`` at
715.9 ps against 540 ps required (1,000 less 430 of output delay and 30 of
uncertainty).

What follows
------------

- The inputs' hold is mended inside the partition: about 350 ps on each of
  131 inputs at the fast corner, where the partition has room.
- The outputs need the launch clock some 180 ps earlier at the slow
  corner: the channel clock within its 420 ps insertion budget (run r2:
  483.5 ps), and the output registers on an early branch of the tree.
- Neither is built. Run r2 was laid out on the old budgets, so its sign-off
  run on the committed SDC reports these misses.
- The top toward the PHYs is timed the same way at both levels now; the
  figures above are the partition's alone and were not read at the top.
