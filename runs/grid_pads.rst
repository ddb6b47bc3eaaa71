Power grid pads on the M3 tracks, both levels
=============================================

What was run
------------

The plan check (``scripts/check_plan.tcl``) gained the item ``grid_pads``:
every via of the supply nets' special wires that has an M3 shape must have
that shape centred on an M3 track (pitch 36 nm, origin 9 nm in both
levels' track grids). It was run on these databases (OpenROAD, one thread):

.. list-table::
   :header-rows: 1

   * - database
     - grid
     - M3 via shapes
     - off track
     - item
   * - partition run s10, ``2_floorplan.odb``
     - M5 pair 0.072 um apart at offset 2.7 um (as routed in r2 to s10)
     - 71,288
     - 71,288 (VSS 9 nm, VDD 3 nm off)
     - FAIL
   * - s10's ``2_3_floorplan_tapcell.odb`` with the partition's
       ``pdn.tcl`` of this change
     - M5 pair 0.096 um apart at offset 2.709 um
     - 71,288
     - 0
     - PASS
   * - top t11, ``2_floorplan.odb`` (floorplanned before the top's grid
       change)
     - M5 pair 0.072 um apart at offset 2.7 um
     - 164,390
     - 164,390
     - FAIL
   * - t11's ``2_3_floorplan_tapcell.odb`` with the top's present
       ``pdn.tcl`` and ``pdn_trim.tcl``
     - M5 pair 0.096 um apart at offset 2.709 um
     - 162,984
     - 0
     - PASS

Each stack counts twice, once for its M2 to M3 cut and once for its M3 to
M4 cut. The first and third rows are the check failing on a bad input.

What it means
-------------

The partition's grid had the same off-track pads as the top's before its
change (runs: Top, router violations in the centre column (t10)), so the
partition's ``setup.tcl`` now sets the same pair spacing and offset. Strap
pitch and width are unchanged; the partition's pin rows leave windows for
the straps from the same settings, so its north and south pin rows grow by
under 1%. Run s10, whose detailed route is running, keeps the old grid, so
its router violations on the supply nets still include these pads; top t11
too. No route has been run on either new grid, so how many router
violations the change removes is not measured.
