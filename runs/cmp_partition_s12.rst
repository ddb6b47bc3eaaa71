Partition run s12: setup repair after placement
===============================================

Run s12 is run s11 with the setup repair after the resize step
(``flow/common/place_repair.tcl``, commit e3befb6 and the next). The RTL,
synthesis, floorplan and global placement are the same, so s11's results up
to ``3_3_place_gp.odb`` (and their logs, which hold the scan stitcher's
lines) were copied into the variant, and the run starts at the resize step
as ORFS targets (``do-3_4_place_resized do-3_5_place_dp``, 3 threads).

A trial of the same repair on s11's placed database, outside the flow
(``repair_timing -setup -setup_margin 0 -repair_tns 100``, then
``detailed_placement``, 3 threads), took setup from -344.5 ps to -12.3 ps
(TNS -25.9 ps, 9 endpoints) in 925 seconds, with 0.2% of the cells SLVT.

Placement
---------

In the flow the design repair took 919 s and the setup repair 887 s; the
stage took 31 minutes beside a sign-off run that held most of the memory.
The repair began at -344.5 ps on 744 endpoints and ended at -13.4 ps on 2.
The mode reports after detailed placement (slow corner, 5% OCV, the
uncertainties, ideal clocks)::

    mode full: setup WNS -14.5 ps, TNS -72.8 ps, hold WNS -0.0 ps
    mode reduced: setup WNS -14.5 ps, TNS -72.8 ps, hold WNS -0.0 ps
    mode shift: setup WNS 391.5 ps, TNS 0.0 ps, hold WNS -0.0 ps
    mode full: 203058 core cells, 0.2% SLVT

============  ===========================  ===========================
mode          s11 placed                   s12 placed
============  ===========================  ===========================
full          -344.5 ps (TNS -65.7 ns)     -14.5 ps (TNS -72.8 ps)
reduced       -344.5 ps (TNS -65.7 ns)     -14.5 ps (TNS -72.8 ps)
shift         +391.5 ps                    +391.5 ps
============  ===========================  ===========================

Placed setup is within 50 ps of the period in every mode at the slow
corner, the first partition placement of the present RTL to be so. The
plan check (``make check-floorplan VARIANT=s12 STAGE_DB=3_place``) passes
19 of 19 on the placed database: 57.76% of the free core, the pin sides,
8 chains of 4,670 or 4,671 of the 37,364 scan flops, no grid pad off track.

Tree step
---------

The tree step (``do-cts``, 3 threads) took 31 minutes and 3.5 GB. Its setup
repair ended at -47.7 ps (350 endpoints, worst
``u_chan_seq.u_cmd_queue.mfill_valid_pin``), against -69.0 ps for s11, and
its hold repair inserted 16,469 hold buffers and ended 1.8 ps under the
15 ps margin (placement parasitics). The channel input lines kept their
hold (22.7 to 39.1 ps) and setup (28.8 to 43.3 ps).

The project's own scripts on the tree step's database (full mode,
placement parasitics, one session a corner; ``scripts/measure``
``clock_skew.tcl``, ``insertion.tcl`` and ``clock_slew.tcl``):

=====================  ==============  ==============  ============
figure                 slow            fast            limit
=====================  ==============  ==============  ============
hclk skew              60.7 ps         67.2 ps         80 ps
hclk insertion         476.8 ps        --              320 ps share
channel clock          398.0 ps        --              420 ps
ring clock             148.4 ps        --              --
clock-pin slew         166.9 ps        176.6 ps        100 ps
                       (5 pins)        (8 pins)
=====================  ==============  ==============  ============

s10's tree step read hclk skew 112.2 ps (slow) and insertion 561.0 ps, so
the root cells held beside the clock port (``trunk.tcl``, in s11 and s12)
bring the skew within its limit on this database and take 84.2 ps off the
insertion, which still misses the partition's share. The worst slew is at
the input of a buffer of the free hclk branch
(``clknet_3_5_0_hclk_free_regs_group_103293``). The ring registers sit
about 330 ps ahead of the hclk registers from their ports; in shift the
same trees hang from scan_clk behind the scan muxes, which we read as the
skew that the shift session pads (not measured in shift).

Global route
------------

The global route (``do-5_1_grt`` with ``grt.tcl``, 4 threads, 61 minutes,
7.3 GB) ends with no overflowing edge, as s11's did::

    grt repair, before (full mode): setup worst -240.7 ps, total -20599.4 ps, 955 endpoints; hold worst -3.9 ps, total -14.2 ps, 8 endpoints
    grt repair, after the setup repair (full mode): setup worst -46.6 ps, total -3980.6 ps, 408 endpoints; hold worst -3.6 ps, total -14.0 ps, 9 endpoints
    grt repair, after the hold repair (full mode): setup worst -92.5 ps, total -4565.4 ps, 428 endpoints; hold worst -2.0 ps, total -2.0 ps, 1 endpoints

The hold repair cost 45.9 ps of setup here (s11: 4.3 ps); which path it
moved was not looked at. The shift session, with scan_en free::

    grt shift repair, before: hold worst -433.9 ps, total -32940.4 ps, 1105 endpoints; setup worst 21.3 ps
    grt shift repair, after: hold worst 14.3 ps, total 0.0 ps, 0 endpoints; setup worst -0.5 ps

It inserted 3,991 hold buffers in 6 minutes. The full mode was not timed
after it.

Not run
-------

The detailed route was not started in this session, since the machine held
a whole sign-off run and the top's detailed route; s12's global route, with
its guides, is kept for it. No views, measurements or sign-off checks were
run on s12.
