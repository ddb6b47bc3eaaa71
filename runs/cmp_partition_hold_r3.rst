Partition: tree step with channel input lines (run r3)
======================================================

Run r3 takes run r2's placement (``3_place.odb``, RTL 36355a6) through the
flow's tree step with a hold repair that includes the channel inputs. The
step now ends in ``flow/cmp_partition/hold.tcl``, which the tree hook
(``clock.tcl``) sources after the setup repair.

The step's first run by its ORFS target stopped in the step for the last
hold misses, whose register lookup failed on an escaped name (``invalid
command name "NULL"``). That step was fixed, and also had to skip the lines'
own registers, whose path it read from the wrong end. The trials below ran
the fixed ``hold.tcl`` in two scratch sessions on the setup-repaired tree.
The tree step's own run of the fixed recipe (commit d3513bd, ORFS target
``do-cts`` at 4 threads) then ended in 30 minutes and gives the same figures
(last section).

Cause
-----

The channel ports count from the clock edge at the pin (design review S9),
so every channel input must reach its register later than the channel clock
does. In sessions with one corner loaded, as sign-off times them, the 131
channel inputs of the setup-repaired tree read::

    chan_rd_data[58]  hold -276.7 ps (fast), -476.8 ps (slow), setup +954.3 ps (slow)
    chan_wr_ready     hold -427.6 ps (slow), setup +605.4 ps (slow)

The slow corner's own hold is the larger need, since the channel clock
arrives about 480 ps after the pin there. The window at the slow corner is
still about 480 ps wide for a read data bit and 180 ps for ``chan_wr_ready``,
whose setup runs through the enable logic.

The flow's session has both corners loaded, and OpenSTA then gives the
generated channel clock one source latency for both corners. The tree step
printed the offsets against the master's own arrival at the mux output::

    channel input lines: clock offsets from the session's source latency, in ps:
      fast,max 59.5  slow,max 0.0  slow,min -52.6  fast,reduced 0.5  slow,reduced 0.9

The flow therefore saw fast-corner hold 59.5 ps worse and slow-corner setup
52.6 ps worse than sign-off does, a window about 112 ps narrower. This
matches the trials of the earlier record (runs: Partition, hold repair after
the tree), which all judged in such sessions.

Fix
---

``hold.tcl`` does the following after the setup repair:

- It reads the slack of every channel input at both corners from one path
  search per corner and side, and corrects it by the offsets above. The
  reduced rate, whose clock reaches the mux through its other input, adds
  its own offset to hold (under 1 ps here).
- It lays a line of ``BUFx2_ASAP7_75t_L`` between each input buffer and its
  loads by ``insert_buffer -load_pins``, cells spread evenly from the buffer
  to the register, sized for 30 ps of hold at both corners (the 15 ps margin
  and 15 ps for routing) with 40 ps of setup kept, or for the middle of a
  narrower window.
- It legalizes, times every line again and grows or trims each line cell by
  cell, up to four rounds.
- With the lines and their input nets dont-touch, it calls the flow's hold
  repair (``repair_timing -hold -max_passes 1000000``) while the total hold
  slack gains, and gives each hold miss left at a register's D pin one
  BUFx2 where its setup has 40 ps to spare.
- It legalizes, then times and trims the lines once more, since the hold
  buffers move some line cells when they are legalized.

Trial 1 ran ``hold.tcl`` without its last two steps on the setup-repaired
tree of a first r3 run of the previous recipe (setup repair only, saved as
the "before" column). The tree step's own run, which stopped later, matched
it line for line through the lines' rounds. Before the hold repair the
lines read::

    channel input lines, before, round 4, 5 cells added or removed, legalized: 3627 cells,
      hold 6.1 ps (1 under the margin), setup 30.0 ps (slow, 0 failing)
      chan_wr_ready: hold 6.1 ps (fast), 31.2 ps (slow), setup 30.0 ps (slow)

After the hold repair, ten read data lines missed setup by up to 59.4 ps
(``chan_rd_data[30]``, with 416 ps of hold at the slow corner). The hold
buffers placed around them most likely pushed their cells apart when
legalized, which was not traced. Trial 2
ran the last two steps of the fixed ``hold.tcl`` on trial 1's database::

    hold end buffers, round 1: 0
    channel input lines, after the hold repair, round 1, 50 cells added or removed, legalized:
      3577 cells, hold 32.8 ps (0 under the margin), setup 40.4 ps (slow, 0 failing)

Results
-------

Every figure is from sessions with one corner loaded, placement parasitics,
the platform's layer values and clock wires at the M5 values, as the tree
step uses them, one session per corner and mode
(a session script that is not kept). Slack in ps, endpoints failing below
zero.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - figure
     - before (setup repair only)
     - after (trials 1 and 2)
   * - fast, full
     - worst setup, failing
     - +57.3, 0
     - +57.3, 0
   * - fast, full
     - worst hold, failing
     - -276.7, 1,784
     - -8.5, 14
   * - fast, full
     - channel inputs: worst hold, worst setup
     - -276.7, +615.6
     - +33.3, +313.1
   * - slow, full
     - worst setup, failing
     - -50.8, 980
     - -52.7, 975
   * - slow, full
     - worst hold, failing
     - -476.8, 1,158
     - +1.8, 0
   * - slow, full
     - channel inputs: worst hold, worst setup
     - -476.8, +605.4
     - +80.3, +39.3
   * - fast, reduced
     - worst setup, failing
     - +57.3, 0
     - +57.3, 0
   * - fast, reduced
     - worst hold, failing
     - -276.3, 1,784
     - -8.5, 14
   * - fast, reduced
     - channel inputs: worst hold, worst setup
     - -276.3, +925.2
     - +33.7, +622.7
   * - slow, reduced
     - worst setup, failing
     - -47.3, 755
     - -52.7, 726
   * - slow, reduced
     - worst hold, failing
     - -476.4, 1,158
     - +1.8, 0
   * - slow, reduced
     - channel inputs: worst hold, worst setup
     - -476.4, +915.0
     - +80.6, +348.9
   * - --
     - cells (``slvt_share.tcl``), added
     - 204,378
     - 224,852: 3,577 line cells, 16,897 hold buffers
   * - --
     - SLVT share, utilization (``utilization.tcl``)
     - 0.63%, 58.8%
     - 0.57%, 61.7%

The 14 hold misses left at the fast corner are all ``hclk`` port registers of
the free list (``u_free_request.out_data[0]``, -8.5 ps, and
``u_free_response.taken_data``), the same ones that the earlier trials
left. The step for the last misses added no buffer to them (round 1: 0),
and why was not traced: it skips a register with under 40 ps of setup, and
it reads the misses in a session with both corners loaded. The worst setup at the slow corner moved from
``chan_wr_data[63]`` (-50.8 ps) to ``mfill_rsp_data[6]`` (-52.7 ps), an
``hclk`` output whose path took hold buffers; the channel outputs stay at
-51.2 ps.

Run time at 3 threads, on a machine that was swapping: the tree and setup
repair take about 20 minutes (1,426 s for the first r3 run), the lines and
the hold repair 33 minutes up to the step that stopped, and trial 2's last
steps 145 s, so about an hour for the whole step.

The tree step's own run
-----------------------

The ORFS target ``do-cts`` of variant r3 (4 threads, 1,825 s, on a machine
that was swapping) ran the committed recipe from r2's placement to
``4_cts.odb``. Its lines and hold repair printed::

    channel input lines, before, round 4, 5 cells added or removed, legalized: 3627 cells, hold 6.1 ps (1 under the margin), setup 30.0 ps (slow, 0 failing)
    hold repair call 1: worst -28.8 ps, total -1631.0 ps
    hold repair call 3: worst -28.8 ps, total -1587.1 ps
    hold end buffers, round 1: 0
    channel input lines, after the hold repair, round 1, 50 cells added or removed, legalized: 3577 cells, hold 32.8 ps (0 under the margin), setup 40.4 ps (slow, 0 failing)

The worst hold of the repair calls (-28.8 ps) is read with both corners
loaded. The same one-corner sessions as above on the stage's database give,
in mode ``full``, setup -52.7 ps (976 endpoints) and hold +1.8 ps at the
slow corner, hold -8.5 ps on 14 endpoints at the fast corner, and on the
channel inputs hold +80.3 ps (slow) and +33.3 ps (fast) with setup +39.3 ps,
which are the figures of trial 2. The database holds 224,851 cells, 3,577 of
them line cells and 16,941 hold buffers, 1,282 of them SLVT.

Global route
------------

The flow's global route (ORFS target ``do-5_1_grt``, 4 threads, 54
minutes, 6.6 GB) then failed on the stage's database after its 30 rounds::

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M2      1229301    863695   70.26%   2 / 0 /  30
    M3      1842501   1447339   78.55%   0 / 2 /  18
    M4      1404190    764227   54.42%   3 / 0 /  68
    M5      1359644    663308   48.79%   0 / 1 /   9
    Total   5835636   3738569   64.06%   5 / 3 / 125
    [ERROR GRT-0116] Global routing finished with congestion.

Run r2's route, without the lines and hold buffers, had ended with no
overflow at 67% on M2 and 74% on M3. 80 of the 100 entries of the
congestion report lie within 20 um of the south edge, between x = 100 and
140 um, and the nets that they name are mostly the lines' own
(``chan_line_*``, 708 mentions) beside ``chan_rd_data`` and the channel
clock's leaves. The 3,577 line cells stand in the rows next to the channel
pins, where the channel domain's registers already crowd the routing, so
the recipe as it stands cannot be routed. The next step has to give the
lines room (rows further from the edge, fewer and slower cells, or a
shorter channel clock, which shrinks every line).

Not met, not run
----------------

- 14 ``hclk`` free-list port registers miss hold at the fast corner by up to
  8.5 ps in both modes.
- The worst setup at the slow corner is 1.9 ps worse than with setup
  repair only (-52.7 against -50.8 ps).
- The trials ran in scratch sessions with the project's SDC and the flow's
  settings, trial 2 from trial 1's database, so their order is the flow's
  but the sessions are not the stage's.
- The global route overflows (above), so nothing was routed in detail or
  extracted, and no ``signoff run`` was made on this database.
- The shift mode was not read, and neither were the clock-pin slew, skew
  and insertion scripts.
- The reduced rate's hold offset at the mux is read in the full mode's
  session from the two mux inputs' arrivals, not from a reduced-mode
  session. The one-corner sessions above check the outcome in both modes.
- The lines' 30 ps of hold target allows 15 ps for routing. The wires of
  the spread line cells, once routed, may add more than that at the slow
  corner, where ``chan_wr_ready`` keeps the narrowest window.
- A shorter channel clock ahead of the root gate (about 134 ps in four
  BUFx24) was not tried. It would shrink every line and give the channel
  outputs the setup that they miss.
