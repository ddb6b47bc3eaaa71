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
