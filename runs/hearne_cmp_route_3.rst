Top: tree with the channel inputs left to the partition
=======================================================

The top was placed on the clock-tree views of run r2 (the placement of the
last top run, unchanged) and its tree step run again with the channel
inputs taken out of the hold repair (design review S9). The flow ran as ORFS
targets at 4 threads from that placement, on the flow of commit c94d739.
Every figure rests on partition views and on the typical-only SRAM models,
so all of them are estimates.

Channel inputs
--------------

The last run's tree step spent over an hour on the partitions' channel
inputs and was stopped at -301.5 ps. Two ways of leaving them out were run:

- The nets from the channel ports to the partition pins marked do-not-touch.
  The repair still took these endpoints first, added about 7,000 buffers in
  20 minutes, and the total did not move (-479,354 ps from the first
  thousand iterations on), so it was stopped.
- A hold-only false path to the 1,048 channel input pins, set in the tree
  step's session before the hold pass and unset after it. The committed SDC
  has no such exception, and sign-off times these pins. The first try of
  this ended on ``reset_path``, which OpenROAD does not have, after the hold
  pass; ``unset_path_exceptions`` took its place.

The repair after global routing is left out (``SKIP_INCREMENTAL_REPAIR``)
for the same reason.

Tree and repair
---------------

The tree's own lines match the last run, since the placement and views are
the same::

    tree: partition pins 494.1 to 510.8 ps
    tree: hclk trunk with 42 delay stages
    clock: round 2, fast corner, partition flops 643.3 ps, top registers 648.8 ps, stage 13.3 ps
    clock: hold repair skips 1048 channel input pins of the partitions

.. list-table::
   :header-rows: 1

   * - tree step, placement parasitics (ps)
     - before repair
     - after repair
   * - setup WNS, slow (worst path only)
     - -746.6 (``u_part7/mfill_req_valid``), 4,628 endpoints
     - -334.9 (``u_part7/mfill_req_sector[8]``), 4,580 endpoints, 23 buffers
   * - hold WNS, channel inputs left out
     - -272.0 (``u_free_list.slot_ptr[137]``), 6,139 endpoints, TNS -78,742
     - -8.8 (``u_bank5.u_data_sram.u_macro/wd_in[13]``), TNS -254, 11,778 buffers
   * - time, peak memory
     - --
     - 40 min 43 s, 3.7 GB

The hold pass ended with RSZ-0064 (not every check repaired within its
15 ps margin), the last endpoints on SRAM data and address inputs. The
11,778 hold buffers bring the top to about 78,000 cells against 51,000
allowed.

Global route
------------

The global route of the top with its tree (4 threads, the obstructions and
layer adjustments of ``route.tcl``) took 1 h 32 min and 2.6 GB, and ended
after its 30 rip-up rounds with overflow (GRT-0116), so the stage failed and
wrote only ``5_1_grt-failed.odb``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5             1859201        378202           20.34%             0 /  2 / 116
    M6             4795122        969608           20.22%             1 /  0 / 139
    M7            10794162        162411            1.50%             0 /  5 / 104
    Total         23723890       2674903           11.28%             3 /  7 / 361

.. list-table::
   :header-rows: 1

   * - overflow in the round's report (sum over its entries)
     - placed top, no tree (last run)
     - top with its tree (this run)
   * - round 5
     - over 10,000
     - over 10,000 (the report stops there)
   * - round 10
     - 1,640
     - 814
   * - round 15
     - 9
     - 111
   * - round 20
     - not reached
     - 53
   * - round 25
     - not reached
     - 65
   * - round 30, and the final report
     - not reached
     - 206, and 141 in the final report (361 edges in the layer table)

The overflow fell to 53 by round 20 and rose again after it, so more rounds
would not have cleared it.

Of the 141 entries of the final report, 119 lie at y = 345 to 350 um, over
``u_part3`` next to the north strip (x = 500 to 600 um, the partition spans
501.7 to 655.5 um), and
name the ``mfill_req_sector`` wires with repeater and hold-buffer nets
(``net10636``, ``net11423`` and others). The north strip is 3 um high and
holds the hclk trunk's 42 delay stages and 1,515 of the 11,778 hold buffers
(142 of them above ``u_part3``), read from the tree database by their
locations, so the wires that cross over the partitions toward the centre
column climb out of it there. The next top needs room for the hold buffers
away from that edge (a wider north strip, or the hold buffers kept off it),
and fewer of them once the partition's own hold and the channel budgets are
settled (design review S9).

What failed or was not run
--------------------------

- The global route failed with 361 overflowing edges, so the top was not
  routed in detail, and has no fill, GDS, routed picture or sign-off run.
- The tree step's hold repair left the channel inputs (S9) and ended 8.8 ps
  short on SRAM inputs.
- Skew, insertion and clock slew were not measured on this tree.
- The top's views are still those of run r2's tree (``4_cts``), not of a
  routed partition.
