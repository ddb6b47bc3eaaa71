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

Tree step
---------

The tree step (``do-cts``, 4 threads) took 42 minutes and 4.0 GB. Its
setup repair ended at -69.0 ps (692 endpoints, worst
``u_chan_seq.u_cmd_queue.mfill_valid_pin``), against -85.6 ps for s10, and
its hold repair inserted 16,274 hold buffers and ended at +0.3 ps under the
15 ps margin, placement parasitics.

Global route
------------

The global route (``do-5_1_grt`` with ``grt.tcl``, 6 threads, 1 h 09 min,
6.2 GB) ends with no overflowing edge, the first partition route of the
present RTL to do so (s10 kept 104 after ten rounds, most beside the
channel pins). M3 is the fullest layer at 72.7%::

    Layer    Resource   Demand    Usage   Overflow
    M2        1225695   795458   64.90%          0
    M3        1843713  1339408   72.65%          0
    M4        1404174   696420   49.60%          0
    M5        1357835   650147   47.88%          0

    grt repair, before (full mode): setup worst -234.6 ps, total -63229.1 ps, 1346 endpoints; hold worst -8.8 ps, total -141.4 ps, 38 endpoints
    grt repair, after the setup repair (full mode): setup worst -32.8 ps, total -7706.4 ps, 586 endpoints; hold worst -8.8 ps, total -141.4 ps, 38 endpoints
    grt repair, after the hold repair (full mode): setup worst -37.1 ps, total -7742.1 ps, 591 endpoints; hold worst -4.7 ps, total -13.8 ps, 5 endpoints

s10 read -98.9 ps at the same point. The shift-mode session
(``grt_shift.tcl``) was the first with scan_en left free (commit 497b90d,
runs: Partition run s10, the section on the shift-mode hold), so it saw the
registers behind both root gates for the first time::

    grt shift repair, before: hold worst -434.3 ps, total -30523.9 ps, 988 endpoints; setup worst 19.2 ps
    grt shift repair, after: hold worst 14.2 ps, total 0.0 ps, 0 endpoints; setup worst -11.9 ps

It inserted 3,870 hold buffers (s10: 386 for 96 endpoints) in 7 minutes.
Most of them pad crossings between the channel, ring and hclk trees, whose
insertion differs by 200 to 440 ps in shift. The full mode was not timed
again after this session, so what the padding costs its setup is not known.

Not run
-------

The detailed route (about 47 GB on this machine) was not started: run s12,
which differs from s11 only from the resize step on, is taken further in
its place (runs: Partition run s12). No views, measurements or sign-off
checks were run on s11.
