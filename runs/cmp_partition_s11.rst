Partition run s11: grid pads on track, spread pin rows and the held root cells
=============================================================================

Run s11 takes main at 8c5f35a from synthesis, with ``make cts
VARIANT=s11 NUM_CORES=4``, beside the end of run s10. Against s10 it has:

- the power grid's M5 pair 0.096 um apart at offset 2.709 um, so that every
  M3 pad of the M2 to M5 stacks is on an M3 track (runs: Power grid pads on
  the M3 tracks, both levels);
- the channel pins four M5 tracks apart (was two) and the host pins three
  (was two), for s10's router violations beside the channel pins and at
  the west end of the host row (runs: Partition run s10);
- the tree step's root cells held beside the clock port
  (``flow/cmp_partition/trunk.tcl``) and the leaf padding fix of
  ``tree.tcl``, from trial ck1 (runs: Partition, hclk tree insertion).

A first start from bb34789 (the old pin rows) was stopped in its placement, when s10's
route showed where its violations stood, and started again with the pin
rows spread; only the second is reported here.

Synthesis and placement
-----------------------

Synthesis gave 211,722 cells, as for s10 (same RTL). The stages took 6, 7,
18 and 3 minutes (synthesis, global placement, resize, detailed placement;
2.7 GB at most). The plan check passes its 18 items on the floorplan
(``make check-floorplan STAGE_DB=2_floorplan``), ``grid_pads`` among them
(0 of 71,288 off track)::

    resize: 1202 port buffers moved to their pins
    mode full: setup WNS -344.5 ps, TNS -65687.2 ps, hold WNS -0.0 ps
    mode reduced: setup WNS -344.5 ps, TNS -65687.2 ps, hold WNS -0.0 ps
    mode shift: setup WNS 391.5 ps, TNS 0.0 ps, hold WNS 2.4 ps
    mode full: 203091 core cells, 0.0% SLVT

Placed setup is 128.1 ps worse than s10's (-216.4 ps, TNS -31.0 ns): the
worst path runs from ``u_core.u_write_merge.closed[5]`` to
``u_core.u_host_port.req_write`` (-344.5 ps), and the next four end in the
write-merge unit (``match_slot``, ``full[4]``, ``full[0]``, ``full[6]``),
the host accept decision of the RTL timing rounds. The host pin row now
spans about 94 um in place of 62.5, so the host port, which follows its
pins, spreads wider; that is our reading, not traced cell by cell.

Not run
-------

The tree step was running at the landing; the global and detailed route,
the views and the measurements are to come.
