Top: repair after global routing (t10's global route)
======================================================

Top t10 read setup -158.4 ps after its tree step and -260.3 ps at its
global route, and hold -106.1 ps there, with nothing repaired after the
route (runs: Top t10). ``flow/hearne_cmp/grt.tcl`` is the top's repair at
that point, hooked in as ``POST_GLOBAL_ROUTE_TCL``, so ``make route
LEVEL=hearne_cmp`` runs it inside the flow's global route stage. It was run
on a copy of t10's ``5_1_grt.odb`` with m8's views (variant g10), sourced
from a driver script through the ORFS ``run`` target at 3 threads, with the
flow's settings of that stage (cell padding, the barred cells). The global
route in the database served as it was, since the estimator reads it back
(setup -260.3 ps and hold -106.1 ps, the same as t10's own log).

Cause
-----

The worst setup endpoints were the 2,601 host inputs of the partitions
(worst ``u_part7/host_req_data[114]``), whose path is the port, one input
buffer and the partition pin. Their budget counts from the top registers'
mean arrival, and those registers follow the partitions' flops at the slow
corner, since ``clock.tcl`` balances them at the fast corner. The worst
hold endpoints were the banks' fill relay registers (``u_bank7``,
``u_bank0``) and the crossbar's request slots, which capture words from the
partitions at the slow corner about 1.2 ns after the partition pin's
clock. Neither is a long wire on the data path (the host path has one
buffer of 22 ps), and the tree step's hold buffers only lengthen the hold
paths. Both come from the clock: placement parasitics, on which
``clock.tcl`` struck the balance, rate the hclk spine to the partitions far
slower than the global route does.

.. list-table::
   :header-rows: 1

   * - slow corner, t10
     - placement parasitics
     - global-route parasitics
   * - ``u_part7/hclk``
     - 642.8 ps
     - 406.6 ps
   * - reference register of the host budgets (``u_bank4.in_head[15]``)
     - 1,588.1 ps
     - 1,488.7 ps
   * - ``u_part7/host_req_data[114]`` setup
     - -122.8 ps
     - -260.3 ps

Routed, the top registers followed the partitions' flops by 41.7 ps at the
fast corner and 271.2 ps at the slow one. Note that the same database reads
-268.8 ps of setup with placement parasitics, on another endpoint, so t10's
-158.4 ps, read in the tree step before its hold repair, is no like-for-like
figure for the change to the global route. The 1,368 channel outputs miss by
up to 92.0 ps on the view's clock-to-output and one output buffer, which
the top cannot change. The 1,048 channel
inputs meet hold by 35.2 ps or more on m8's views, so the repair no longer
keeps them out, as the tree step still does.

Fix
---

``grt.tcl`` repairs in this order, each step followed by legalization and
an incremental global route:

- the clock balance struck again on the global route's parasitics, at the
  fast corner as in ``clock.tcl``, by taking stages out of the delay chain
  in front of the hclk scan mux (or adding them);
- design rules;
- setup on every failing endpoint, with the host inputs and channel
  outputs kept out by setup-only exceptions of the session (left in, they
  are the worst endpoints and the repair stops on the first), capped at
  500 iterations;
- hold at both corners, with the HB delay cells allowed, called again while
  the total gains.

The Makefile's route target needs no change: it runs the flow's global
route stage, which sources the hook, and its stamp already lists the
level's ``grt.tcl``. The flow's own repair at that stage stays off
(``SKIP_INCREMENTAL_REPAIR``), since it would stop on the first host input
as the tree step's setup repair did.

Results
-------

The step took 34 minutes (2,042 s) at 3 threads, most of it in the hold
repair (1,483 s). Its own lines, global-route parasitics, both corners
loaded, full mode::

    grt repair, before: setup worst -260.3 ps, total -393.5 ns, 4475 endpoints; hold worst -106.1 ps, total -36.8 ns, 1751 endpoints
    grt clock: round 0, fast corner, partition flops 764.5 ps, top registers 806.2 ps; slow corner, top registers 271.2 ps after the partition flops; 29 stages of 14.0 ps, off by 3
    grt clock: round 1, fast corner, partition flops 764.5 ps, top registers 778.0 ps; slow corner, top registers 222.2 ps after the partition flops; 26 stages of 14.4 ps, off by 1
    grt repair, after the clock balance: setup worst -218.5 ps, total -268.3 ns, 4178 endpoints; hold worst -57.1 ps, total -2.2 ns, 287 endpoints
    grt repair, after the design repair: setup worst -205.0 ps, total -239.7 ns, 4001 endpoints; hold worst -50.9 ps, total -1.5 ns, 254 endpoints
    grt repair, after the setup repair: setup worst -205.0 ps, total -227.5 ns, 3633 endpoints; hold worst -50.9 ps, total -1.5 ns, 254 endpoints
    grt hold repair, call 1: worst 15.0 ps, total 0.0 ns
    grt repair, final: setup worst -205.0 ps, TNS -228.8 ns, 3667 endpoints; hold worst 14.2 ps, TNS 0.0 ns, 0 endpoints; 2367 cells added; overflow 0

The two round lines are those of the flow's own stage below, which
printed the same figures; the second round only measures.

.. list-table::
   :header-rows: 1

   * - global route of t10
     - before
     - after ``grt.tcl``
   * - setup worst (slow corner)
     - -260.3 ps
     - -205.0 ps
   * - setup TNS
     - -393.5 ns
     - -228.8 ns
   * - failing setup endpoints
     - 4,475
     - 3,667 (2,265 host inputs, 1,368 channel outputs, 34 SRAM inputs and
       bank registers)
   * - hold worst (both corners)
     - -106.1 ps (slow corner)
     - +14.2 ps
   * - failing hold endpoints
     - 1,751
     - 0
   * - cells
     - --
     - 2,367 more: 3 clock stages out, 150 buffers from the design repair
       (89 slew and 13 capacitance misses), 7 in and 4 out in the setup
       repair with 183 cells resized (165 to a faster threshold voltage),
       2,217 hold buffers, 2,199 of them HB4xp67
   * - overflow
     - none
     - none after every incremental route

The clock balance took three BUFx4 stages out of the chain of 29. The top
registers then follow the partitions' flops by 13.5 ps at the fast corner
and 222.2 ps at the slow one. The rest of the slow-corner gap stays because
the balance is struck at the fast corner, where the host inputs need their
hold, and the top's chain of BUFx4 stages slows more from the fast to the
slow corner (14.0 against about 26.5 ps a stage) than the partitions' path
does. The setup repair cleared every one of
the 368 endpoints that it was given (WNS +0.014 ps among them). The 2,265
host inputs that still fail (worst ``u_part7/host_req_data[114]``,
-205.0 ps) and the 1,368 channel outputs (-92.0 ps) have nothing of the
top's on their path to repair. The hold repair then pushed 34 endpoints into
setup, 29 SRAM inputs (``addr_in``, ``wd_in``) and five bank registers,
worst -101.3 ps at ``u_bank3.u_tag_sram.u_macro/addr_in[4]``, since the SRAM pins
ask for hold at the fast corner on paths that are short of setup at the
slow one. The tree step's repair had used 12,845 BUFx2 for its hold; the
HB delay cells did this one with about 1.3 cells for each of the 1,649
endpoints under the 15 ps margin.

Two earlier attempts failed. The first took the clock stages out by
editing the database directly, and the design repair that followed stopped
with ``[ERROR EST-0104] inconsistent parasitics state``, since the
estimator still held the deleted nets; ``remove_buffers`` with the stage
names does the same edit cleanly. The second balanced in three passes
instead of one: the second pass moved the top registers by 0.9 ps, and
after the third hold read -92.9 ps and setup -247.1 ps, against -57.1 ps
and -218.5 ps after one pass, so the balance now takes one pass and
measures it.

The flow's own stage
--------------------

The committed script then ran as the hook of the flow's global route stage
(``do-5_1_grt`` from a copy of t10's ``4_cts.odb``, variant g10f, 3
threads), as ``make route`` runs it. Pin access took 9.5 minutes and the
route 4 minutes, with no overflow and t10's layer usage. The hook printed
the same lines up to the clock balance, and after the repairs::

    grt repair, after the design repair: setup worst -204.5 ps, total -238.6 ns, 3995 endpoints; hold worst -50.5 ps, total -1.5 ns, 255 endpoints
    grt repair, after the setup repair: setup worst -204.5 ps, total -226.5 ns, 3630 endpoints; hold worst -50.5 ps, total -1.5 ns, 255 endpoints

The machine was short of memory by then (other runs held all but 1 GB),
and the hold repair ran at about a third of the pace above. It was stopped
at 1,690 of the 2,210 iterations that the copy needed, so that the run
would end before the partition's detailed route, after 69 minutes in all
at a peak of 8.1 GB. That run therefore wrote no database.

What was not run
----------------

- No detailed route, so no figure on extracted parasitics; all figures here
  rest on m8's tree views and the typical-only SRAM models, so they are
  estimates.
- ``make route LEVEL=hearne_cmp`` itself was not run, since its stamps
  would rebuild the level from synthesis; the flow's stage ran as an ORFS
  target and was stopped in its hold repair (above). The figures of this
  record come from the copied global route through a driver script with
  the flow's settings of that stage. Adding stages (a clock balance that
  finds the top registers early) was not exercised.
- The 34 setup misses that the hold repair leaves on SRAM inputs and bank
  registers are not repaired; a setup pass after the hold repair was not
  tried.
- The reduced and shift modes were not timed after the repair, and no
  shift-mode session exists at the top, since the partition views carry no
  ``scan_clk`` arcs.
- Peak memory was not recorded: the machine was swapping at the time.
