Partition run s13: the shift balance in the tree step
=====================================================

Run s13 is run s12 with the shift balance of the scan clock's branches in
its tree step (``flow/cmp_partition/shift_balance.tcl``, merged at
7d8f340; runs: Partition, scan clock branches balanced in shift). Its
placement is s12's (``3_place.odb`` and its logs copied in), and the run
starts at the tree step as ORFS targets (``do-cts``, 3 threads).

Tree step
---------

The step ran inside the flow for the first time and took 33 minutes. Its
own report (both corners in the session, clock wires at M5 values)::

    shift balance, before: slow hclk 743.0, channel 617.5, ring 336.2 ps; fast hclk 442.6, channel 342.8, ring 164.1 ps
    shift balance, channel: 4 BUFx2_ASAP7_75t_R, slow 38.4, fast 18.8 ps a cell
    shift balance, ring: 15 BUFx2_ASAP7_75t_R, slow 38.2, fast 18.2 ps a cell
    shift balance, legalized: slow hclk 747.2, channel 737.7, ring 747.7 ps; fast hclk 446.2, channel 403.1, ring 368.2 ps

At the slow corner the channel and ring registers now sit within 10 ps of
the hclk registers in shift; at the fast corner they stay 43.1 and 78.0 ps
ahead. The functional part of the step is s12's: setup repair to -47.7 ps
(351 endpoints, s12: 350) and 16,469 hold buffers, as in s12.

Global route
------------

The global route (``do-5_1_grt`` with ``grt.tcl``, 4 threads, 51 minutes,
8.4 GB) ends with no overflowing edge::

    grt repair, after the design repair (full mode): setup worst -132.1 ps, total -18473.9 ps, 820 endpoints; hold worst -6.8 ps, total -41.3 ps, 12 endpoints
    grt repair, after the setup repair (full mode): setup worst -26.2 ps, total -2386.4 ps, 295 endpoints; hold worst -6.8 ps, total -41.3 ps, 12 endpoints
    grt repair, after the hold repair (full mode): setup worst -26.2 ps, total -2401.5 ps, 301 endpoints; hold worst -6.8 ps, total -28.2 ps, 8 endpoints

The shift session, with scan_en free and the balanced branches::

    grt shift repair, before: hold worst -153.1 ps, total -11786.9 ps, 849 endpoints; setup worst 11.9 ps
    grt shift repair, after: hold worst 14.3 ps, total 0.0 ps, 0 endpoints; setup worst -12.8 ps

==========================  ================  ================
shift session               s12               s13
==========================  ================  ================
hold before, worst          -433.9 ps         -153.1 ps
hold before, total          -32.9 ns          -11.8 ns
endpoints before            1,105             849
hold buffers inserted       3,991             3,192
==========================  ================  ================

The balance takes the worst shift hold from -433.9 to -153.1 ps and the
total to about a third, but the session still inserts 3,192 hold buffers,
only a fifth fewer. Which corner and which paths the remaining 849
endpoints belong to was not read; the fast corner's residual of the
balance (43 and 78 ps) and the 15 ps hold margin are the likely part, which
is our reading. The full mode was not timed after the shift session.

Not run
-------

No detailed route (about 47 GB), views, measurements or sign-off checks.
s13's global route, with its guides, is kept for the next detailed route.
