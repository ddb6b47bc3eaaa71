Top: router violations in the centre column (t10)
=================================================

Top t10's detailed route stopped at its cap of three iterations with 4,538
router violations, and 4,536 of them lie in the centre column and its two
channels (x = 655 to 776 um), where the top's own cells and its 17 SRAMs
stand (runs: Top t10 on the tree views of partition run m8). The partitions
carry only the top's M6 and M7 wires and are nearly clean. We read every
marker of ``5_route_drc.rpt`` against t10's global-route database
(``5_1_grt.odb``: cells, rows, grid shapes, obstructions and the nets named
by the markers) and its ``route.guide``, and binned the column at 5 x 5 um.
The counting was done by scratch scripts that are not kept in the
repository.

Cause
-----

Three things carry most of the markers, 3,173 of them (69.9%) together.
They overlap, so the shares below do not add up.

- The die grid's M2 to M5 via stacks. Each stack leaves a 0.09 um M3 pad on
  its rail, a width that the M3 rules allow beside the neighbour tracks only
  when the pad is centred on a track. With the M5 pair at offset 2.7 um and
  0.072 um spacing, every VSS pad sits 9 nm off its track and every VDD pad
  3 nm off, so the next track's wire comes within 9 nm (VSS, west side) or
  15 nm (VDD, east side) of it, against 0.018 um spacing. In the column the
  straps stand every 2.7 um, which makes 37,505 such pads. Of the 990 M3
  spacing markers with a supply net, 693 are exactly the 15 nm gap east of a
  VDD pad and 197 the 9 nm gap west of a VSS pad.
- Four AND-OR cells with five or six inputs (AO222x2, AO221x1, AO32x1,
  OA222x2). Their 2,384 copies cover 3.6% of the cell area, but 1,299
  markers that name no supply net (28.6% of all) lie on them, among them
  783 of the 1,389 M2 end-of-line keep-outs.
- The two 10.08 um gaps between the data SRAM tiers and the middle band
  (y = 144.8 to 160.8 um and 190.8 to 206.9 um). They hold 14.2% of the
  cell area of the column and its channels and 35.0% of the markers, 108
  per 100 um2 of cells against 24 to 61 elsewhere. Counted per gcell
  against the adjusted tracks, their guides take 0.61 of M4 and 1.17 of
  M2 where the rest of the occupied column takes 0.37 and 1.07, at a lower
  cell use (53% against 59%), since the SRAMs' M4 pin traffic turns along
  them. The global route's 54 passing
  congestion reports (``congestion-5.rpt``) lie there too, beside the
  free-list SRAM.

Cell density is not the cause. Bins at 80% of their free site area or more
hold 166 markers, and bins at 30 to 40% hold the most per bin. Over 1,438
bins the correlation of markers with cell use is 0.31. The hold buffers lie
under 95 markers, although they cover 8.7% of the cell area. The routing
obstructions of ``route.tcl`` stand over the partitions only,
and no marker lies within 2 um of a partition edge. The global route's layer
adjustments left no overflow at its end.

.. list-table::
   :header-rows: 1

   * - candidate cause
     - markers
     - share of 4,538
     - measure
   * - die grid's M2 to M5 stacks (VDD or VSS named in the marker)
     - 1,199
     - 26.4%
     - 1,197 within 0.1 um of a stack pad; all markers within 0.1 um of a pad are 42.3%, against 17.8% of the column's width
   * - the four AND-OR cells, no supply net named
     - 1,299
     - 28.6%
     - 2,384 cells, 3.6% of the cell area, markers 4.4 to 14.8 times their area share
   * - gaps between the SRAM tiers and the middle band
     - 1,589
     - 35.0%
     - 319 of them on stacks and 595 on the AND-OR cells
   * - scan enable tree nets (25 loads each)
     - 469
     - 10.3%
     - --
   * - nets with a hold buffer
     - 539
     - 11.9%
     - 95 markers over hold buffers (2.1%) on 8.7% of the cell area
   * - within 3 um beside an SRAM's pin edge
     - 114
     - 2.5%
     - 35 beside a back edge; 151 markers (3.3%) on SRAM pin nets
   * - crossbar nets (by named pins), clock nets
     - 105, 45
     - 2.3%, 1.0%
     - --
   * - bins at 80% cell use or more
     - 166
     - 3.7%
     - 45 bins; correlation with cell use 0.31
   * - within 2 um of a partition edge (``route.tcl``)
     - 0
     - 0%
     - --

The cap stopped the router early. Partition run r4 stood at 27,016
violations after the same three iterations and reached 177 after two more
(runs: Partition run r4). At that point t10 has 4,538 violations on
72,547 placed cells (0.063 a cell, less with the tree's cells), where r4
had 27,016 on 222,469 (0.12).

Fix
---

``flow/hearne_cmp/pdn.tcl`` now sets the die grid's M5 pair 0.096 um apart
(six M3 tracks centre to centre) at offset 2.709 um, so that both pads of
every stack are centred on an M3 track. Strap pitch, widths and layers are
unchanged. We rebuilt the grid on a copy of t10's ``4_cts.odb`` and checked
each M3 pad against the track grid::

    M3 tracks: origin 9 pitch 36, wire half width 9, spacing 18
    t10 grid: 82195 M3 pads, 37505 in the centre column; 82195 with a neighbour track wire closer than 18 nm, 37505 of them in the column
    new grid: 81492 M3 pads, 37446 in the centre column; 0 with a neighbour track wire closer than 18 nm, 0 of them in the column

pdngen gave no warning. The 703 stacks that the new grid no longer makes
stood where a rail ends 6 nm inside a strap (644 on the VSS strap beside
``u_part4``'s edge, 59 at row ends beside an SRAM), so they joined almost
nothing.

.. list-table::
   :header-rows: 1

   * - grid on t10's tree database
     - M3 pads, die
     - pads too close to a track
     - IR drop VDD, VSS (OpenSTA activity, 149.2 mW)
   * - t10's own grid
     - 82,195
     - 82,195
     - 2.29%, 2.93%
   * - t10's grid rebuilt by the check
     - --
     - --
     - 2.29%, VSS not finished (stopped when the machine's swap passed 40 GB)
   * - new grid
     - 81,492
     - 0
     - 1.96%, 2.93%

The drop was read with ``scripts/measure/ir_drop.tcl`` at 2 threads, with
OpenSTA's default activity, which is higher than the workload's 108.1 mW.
Every worst point lies in the north strip over ``u_part3`` (574.5, 349.6
um), away from the column, so the figures fail the 2.0% limit for a reason
that this change does not touch. The old grid rebuilt by the check gives
t10's own VDD figure exactly, so the lower VDD drop of the new grid comes
from the change. We did not trace where, but the strip's straps are trimmed
by windows that a strap moved by 33 nm can leave.

The script looked for the power tables in ``signoff/hearne_cmp.toml``,
which only includes them since the settings moved to
``hearne_cmp.common.toml``, so it failed until it was pointed there. It now
reads that file by default.

For the next top run we propose, in this order:

- the grid above, which removes the off-track gap behind 890 markers and
  lies under most of the 1,199 that name a supply net;
- a detailed route of at least five iterations, as partition run r4 needed;
- if markers on the AND-OR cells remain, one site of padding on each side
  of those four cells in the top's placement;
- if the tier gaps stay crowded, gaps of about 15 um in place of 10.08 um.
  The column's rows below y = 60 um and above y = 290 um hold almost no
  cells, so the tiers can move out without a wider column.

Not run
-------

No detailed route was run, so the number of markers that the new grid
removes is not known. A global route and pin access on the new grid were
prepared but not started, because the partition's detailed route held the
machine's memory and its swap stood near 40 GB. The padding and the wider
tier gaps need a new placement of the top and were not tried. The
partition's grid uses the same strap spacing and offset rule, so its pads
are likely off their tracks too. It was not checked or changed here.
