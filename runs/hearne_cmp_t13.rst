Top t13: setup repair after placement, on s10's routed views
============================================================

Top t13 is top t12 with the setup repair after the resize step
(``flow/common/place_repair.tcl``). RTL, synthesis, floorplan and global
placement are t12's, so t12's results up to ``3_3_place_gp.odb`` were
copied into the variant and the run starts at the resize step as ORFS
targets (``do-3_4_place_resized do-3_5_place_dp``, 3 threads, under 3
minutes). The partition's views are those of run s10 as they stand now,
written from its routed layout (t12 was placed on s10's tree-step views),
so the comparison with t12 mixes both changes.

Placement
---------

The setup repair began at -172.5 ps on 970 endpoints and ended at -112.8
ps on 712 (36 s; 3,363 cells resized, 1,051 of them to another Vt). The
mode reports after detailed placement (slow corner, ideal clocks)::

    mode full: setup WNS -112.8 ps, TNS -23538.2 ps, hold WNS -72.5 ps
    mode reduced: setup WNS -173.3 ps, TNS -85025.2 ps, hold WNS -72.5 ps
    mode shift: setup WNS -5639.1 ps, TNS -31706186.0 ps, hold WNS -72.5 ps
    mode full: 72706 core cells, 1.3% SLVT

============================  ==================  ==================
worst path group              t12 placed          t13 placed
============================  ==================  ==================
top registers (hclk)          -120.7 ps           -70.6 ps
channel inputs (full)         -30.3 ps            -112.8 ps
cross-rate bound (reduced)    -72.9 ps            -173.3 ps
============================  ==================  ==================

The top's own registers improve by 50.1 ps, to -70.6 ps on
``u_free_list.req_ready[7]``, still outside the 50 ps target. The worst
paths now end at partition pins and are set by s10's routed view:

- In full, ``chan*_rd_data[64]`` arrives at the partition pin at 383.1 ps
  (350 ps of input delay, 33 ps of buffer and wire), and the view asks for
  270.3 ps. Its setup arc against ``ch_fast_clk`` is 618.4 ps, which we
  read as the channel input's hold delay line inside the partition (not
  traced in the partition), so the routed partition misses its own channel
  input budget (380 ps) by about 110 ps there. That is the partition's
  miss, seen through its view. On s10's tree-step
  views t12 read -30.3 ps at the worst channel input (``chan_cmd_ready``).
- In reduced, the same ports launch on the slow channel clock (525 ps of
  input delay) and also meet the view's arc against the fast clock pin,
  which the constraints bound by one fast period (1000 ps) as a path that
  never carries a transfer. Less the 618.4 ps arc, the bound leaves 384.8
  ps, and the data arrives at 558.1 ps.
- In shift, the known fault of the views: they carry no scan clock arcs, so
  the partitions' reset and ring inputs are timed against functional clock
  pins (pending row ``hearne_cmp_shift_views``).

Not run
-------

t13 was not taken to its tree step. The cross-rate bound of the top's
constraints was not changed; whether it should follow the view's arc or
become a false path between the two channel clocks is open.
