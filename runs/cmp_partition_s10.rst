Partition run s10: the present flow from synthesis to GDS, capped route
=======================================================================

Run s10 takes main at a316e2a from synthesis: the RTL of m8 with the clock
mux assertion, synthesis with arrays mapped word by word and the RTL's
state encoding (``synth_arrays.tcl``, ``-nofsm``), the host corner's partial
blockage for the global placer (``floorplan.tcl``, removed by
``detail_place.tcl``) and the port buffers moved to their pins
(``resize.tcl``). It is the first run that has all three. Synthesis to the
tree step ran as ``make cts VARIANT=s10 NUM_CORES=8``; the route stage ran
as ORFS targets in the order of ``make route ROUTE_ALLOW_CONGESTION=1``:
the global route that keeps its overflow with ``grt.tcl``, the shift-mode
session ``grt_shift.tcl``, then the detailed route at 14 threads, capped at
four iterations (``DETAILED_ROUTE_END_ITERATION = 3``, since the router
counts from iteration 0) so that it could end inside the session. The tree step (``trunk.tcl``) and the tree changes of
trial ck1 came after s10's tree step and are not in it.

Synthesis and placement
-----------------------

Synthesis gave 211,722 cells and 27,678 um2, the same as trial rn. The
stages took 7, 2 and 36 minutes (26.6 of them in the resize step)::

    resize: 1202 port buffers moved to their pins
    mode full: setup WNS -216.4 ps, TNS -30962.2 ps, hold WNS 0.2 ps
    mode reduced: setup WNS -216.4 ps, TNS -23135.1 ps, hold WNS 0.2 ps
    mode shift: setup WNS 391.1 ps, TNS 0.0 ps, hold WNS 6.4 ps
    mode full: 203630 core cells, 0.0% SLVT

Setup is 23.5 ps better than placement n10 and still 166 ps short of the
50 ps target.

Tree step
---------

The tree step took 38 minutes (3.9 GB)::

    repair_timing -setup: final WNS -85.6 ps, 700 endpoints
    Inserted 17586 hold buffers.
    hold repair call 1: worst -5.0 ps, total -44.2 ps
    channel input lines, after the hold repair, round 2, 1 cells added or removed, legalized: 1143 cells, hold 30.8 ps (0 under the margin), setup 23.4 ps (slow, 0 failing)

The hold figures of the repair count against its 15 ps margin. 226,063
cells after the step. The project's own measurements on this database
(``scripts/measure/insertion.tcl`` and ``clock_skew.tcl``, full mode,
placement parasitics) against m8's::

    slow corner          s10        m8      limit
    hclk insertion       561.0 ps   807.6   320 (share)
    channel clock        461.8 ps   488.2   420
    hclk skew            112.2 ps    99.8    80
    hclk skew (fast)      94.6 ps   107.9    80

Both ends of the hclk skew are host-port request registers
(``u_core.u_host_port.u_request.storage[3][29]`` and ``[3][210]``), on the
free branch. The views for the top were written from this database, one
session a corner (``make abstract VARIANT=s10 ABSTRACT_SOURCE=4_cts``, 9
minutes).

Global route
------------

The global route that keeps its overflow ended after ten rounds with 104
overflowing edges against m8's 3,757 and n9's 21::

    Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
    M2      1226336    828901   67.59%    1 / 0 /  12
    M3      1842501   1395989   75.77%    0 / 3 /  26
    M4      1404190    735130   52.35%    2 / 0 /  42
    M5      1359644    676882   49.78%    0 / 2 /  24
    Total   5832671   3636902   62.35%    3 / 5 / 104

Of its 67 report entries, 59 lie at the south edge between x = 80 and
100 um, where the channel pins enter and the channel input lines stand;
the north-west corner has none. The stage, ``grt.tcl``'s repairs included,
took 1 h 50 min, of which the design repair took 20 minutes and the hold
repair 46::

    grt repair, before (full mode): setup worst -368.1 ps, total -77108.5 ps, 1443 endpoints; hold worst -65.6 ps, total -4201.0 ps, 219 endpoints
    grt repair, after the design repair (full mode): setup worst -231.1 ps, total -61420.6 ps, 1241 endpoints; hold worst -63.8 ps, total -4192.6 ps, 219 endpoints
    grt repair, after the setup repair (full mode): setup worst -94.5 ps, total -20948.1 ps, 541 endpoints; hold worst -63.8 ps, total -4201.8 ps, 219 endpoints
    grt hold repair, full mode, call 1: worst -11.0 ps, total -206.9 ps
    grt hold repair, full mode, call 2: worst -11.0 ps, total -206.9 ps
    grt repair, after the hold repair (full mode): setup worst -98.9 ps, total -22397.6 ps, 595 endpoints; hold worst -11.0 ps, total -202.4 ps, 45 endpoints

Setup after the repair reads -98.9 ps against m8's -265.8 ps, and hold
-11.0 ps on 45 endpoints against -44.1 ps on 124. The shift-mode session
then reported::

    grt shift repair, after: hold worst 14.5 ps, total 0.0 ps, 0 endpoints; setup worst 20.2 ps

The second hold call gained nothing, as in m8, and the shift session took 3 minutes.

Detailed route, stopped
-----------------------

The detailed route started at 05:04 at 14 threads with the cap at four
iterations. Its first iteration took 58.6 minutes against r4's 35, and
ended with 121,119 violations (r4: 112,645)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Corner Spacing       0      0      1      0      1      0      0      0      0
    CutSpcTbl            0      0      0      0      0   1741      0    581      0
    EOL                  0      0   6491      0   2927      0   1144      0     51
    Metal Spacing      923      0   3216      0   8672      0   1616      0     67
    Recheck             54      0  11898      0   9525      0   3040      0    378
    Short                0      2  12152    668   4338    116   2528     48    193
    eolKeepOut           0      0  33813      0   9182      0   5546      0    207
    [INFO DRT-0267] cpu time = 08:51:03, elapsed time = 00:58:38, memory = 31718.42 (MB), peak = 41911.43 (MB)

The router then held about 64 GB, half of it in swap (32 GB resident and
32 GB swapped, most of that in the kernel's compressed cache), and spent
up to 43% of the machine's time in the kernel. At r4's ratio of later
iterations to the first (127 minutes to 35), the remaining three would have
taken about 3.5 hours more, past the end of this session's working time,
and the router writes nothing before its last iteration. It was therefore stopped after its first
iteration, at 06:13, and the machine went to sign-off's rtl check on this
run's placement and to top t11's global route. Run s10 keeps its
``5_1_grt.odb`` and guides (after the shift session), from which the next
session can start the detailed route at once.

Sign-off's rtl check
--------------------

Sign-off's rtl check then ran on this run's placement (``signoff run
signoff/cmp_partition.toml --only rtl -j 6 -D stage=3_place -D
results=build/flow/results/asap7/cmp_partition/s10``, 3,583 s, the main
process near 40 GB), the first run of the check on the word-by-word
synthesis (a first start, beside top t10's route, was stopped at 24 GB)::

    ports      the same port bits as the RTL
    outputs    587 of 587 outputs proved equal to the RTL
    registers  37888 of 37888 registers' next states proved equal to the RTL
    clocks     37499 of 37499 registers' clocks and edges proved equal to the RTL
    resets     37499 of 37499 registers' resets and sets proved equal to the RTL
    FAIL  rtl          5 of 6 items passed, 3583 s
            fail pending/*: nothing fails under the pending row cmp_partition:rtl: remove the row
            note: compared only with scan_en = 0

Every register is proved, against m8's 11,153 of 33,453 next states that
differed, so the pending row is removed. The check compared the placed
netlist in the functional mode only (scan outputs not compared), and the
final netlist of a routed layout has not been through it.

Detailed route, second start
----------------------------

The next session started the detailed route again from the kept global
route at 07:52, as the flow's ``do-5_2_route`` at 11 threads with the cap
at five iterations (``DETAILED_ROUTE_END_ITERATION = 4``), so that it could
end inside the session. Beside it ran only top t12 (4 threads, up to 4 GB)
and, at the end, the start of partition run s11. The router ran the same
first iteration (121,119 violations, deterministic at a fixed thread count
from the same database) in 49.7 minutes against the first start's 58.6::

    iteration   violations   elapsed
    0              121,119   49.7 min
    1               33,231   73.0 min
    2               31,125   64.1 min
    3                4,984   40.0 min
    4                3,051    7.8 min

The stage took 4 h 08 min. The router reported a peak of 47.0 GB; the
process held 26 GB resident and 41 GB in swap an hour in, and the machine
took a third swap file to keep 30 GB of swap free. What is left::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    167      0     57      0
    EOL                  0    104      0    105      0     83      0     11
    Metal Spacing        5     91      0    164      0     45      0     11
    Recheck              0     10      0     15      0      3      0      0
    Short                0    342     27    241      5    234      6     22
    eolKeepOut           0    411      0    346      0    486      0     60

Read by place from ``5_route_drc.rpt``, 2,252 of the 3,051 lie within
x = 80 to 100 um and 40 um of the south edge, beside the east half of the
channel pin row (306 pins in 32.5 um, from x = 60.7 to 93.2 um), where the
global route's 59 congestion entries stood; 1,521 of them name a
``chan_line`` net, the hold delay lines of the channel inputs. 449 lie at
the west end of the host pin row (x = 40 to 60 um, the top 26 um), most of
them on the nets of the host port buffers, which stand at their pins. The
other 350 are spread. 161 name a supply net; this run's grid has its M3
pads off their tracks (runs: Power grid pads on the M3 tracks, both
levels), which is the likely cause, but the markers were not matched to
the pads one by one. Run r4 ended at 177
after five iterations; r4 had neither the port buffers at their pins nor
this many delay cells at the south edge. The partition's pin rows are
therefore spread in ``setup.tcl`` for the next run (channel pins four M5
tracks apart in place of two, host pins three), with the grid change.

Fill, final report and GDS
--------------------------

Fill took 1 minute, the final report and the GDS merge 20 (12:03 to
12:23). 476,428 instances, 241,199 of them fill cells; 32,832 um2 of cells
at 63% of the core. The final report's static drop, at the flow's default
activity and its own feed, reads 0.45% on VDD and 0.55% on VSS, against
1.0%; that is the flow's figure, not sign-off's ir check. Picture (the
GDS's metal layers): ``cmp_partition_routed.png`` and
``cmp_partition_routed_detail.png``.


Routed timing and own measurements
----------------------------------

One corner a session on ``6_final.odb`` with the flow's own extraction
(``6_final.spef``, the final report's one RC set for both corners, not
sign-off's corners), ``scripts/measure/timing.tcl``, slack in ps with the
endpoints below zero::

    mode, corner     setup                          hold
    full, slow       -331.4 (1,167, TNS -51.3 ns)   +11.9
    full, fast        -20.5 (1)                      +3.5
    shift, slow       +75.3                         +32.0
    shift, fast      +428.8                          +5.9

In these sessions hold is met in both modes at both corners, the first
routed partition where it reads so (sign-off's timing group, below, reads
hold -199.4 ps in shift at SS, which these sessions do not show; see the
section on the shift-mode hold below) (r4 read -27.0 ps at FF and -373.8 ps in shift): the tree
step's channel input lines, ``grt.tcl``'s hold repair and
``grt_shift.tcl`` all hold through the route. Setup at SS is worse than
at the global route (-98.9 ps there): the worst group is hclk, on
``u_regs.hclk_idle_threshold[4]`` (-331.4 ps), then ch_slow at -237.3 ps
(``u_core.u_line_seq.u_free_response.taken_data[10]``), the channel mux
clock at -99.0 ps and the ch_fast output ``chan_wr_data[123]`` at
-37.4 ps. The paths themselves were not read in this session. At FF one
output misses by 20.5 ps (``mfill_rsp_data[59]``).

The clock measurements (``make measure STAGE_DB=6_final``, the same
extraction, full mode)::

    slow corner          routed    tree step   limit
    hclk insertion       574.8 ps  561.0       320 (share)
    ch_fast insertion    421.1 ps  461.8       420
    ch_slow insertion    418.0 ps  460.6       420
    hclk skew            157.4 ps  112.2        80
    hclk skew (fast)     127.2 ps   94.6        80
    ch_fast_mux skew      29.3 ps   --          80
    ring_clk skew          6.0 ps   --          80

Clock-pin slew (``clock_slew.tcl``, against the SDC's 100 ps clock-path
limit): 3 pins over at the slow corner and 1 at the fast one in the full
mode, worst 339.1 ps (slow) and 328.1 ps (fast) at the input of
``clkbuf_leaf_45_hclk_free_regs``, a leaf buffer of the free hclk branch.

Both ends of the hclk skew are again host-port request registers
(``u_core.u_host_port.u_request.storage[3][29]`` at 460.2 ps and
``[3][209]`` at 617.5 ps, slow); the routed tree spreads them 45 ps more
than the placement estimate. The partition's views for the top were
written from this layout, one session a corner (``make abstract
VARIANT=s10 ABSTRACT_SOURCE=6_final``, 15 minutes).

The two worst setup paths at SS, read with ``report_checks`` in the same
kind of session (full mode, slow corner, the flow's extraction):

- ``u_regs.idle_threshold[4]`` (ring_clk) to
  ``u_regs.hclk_idle_threshold[4]`` (hclk), held data under the SDC's
  1,000 ps ``set_max_delay`` (hold false): 1,303.7 ps of arrival, of which
  ten HB4xp67 delay cells take about 1,150 ps. Seven of them sit on this
  path alone, ahead of the AND-OR gate where it meets the synchronizer's
  path (+321.7 ps). In the full mode the crossing's hold is not timed, so
  these cells come from a mode where it is: in shift both registers take
  ``scan_clk`` and the held-data exceptions are off ("timed as they are"),
  and the capture register's clock arrives about 440 ps after the launch
  register's through the hclk tree (hclk insertion 574.8 ps, ring_clk
  136.2 ps), so the shift-mode hold repair (``grt_shift.tcl``) padded the
  D path. That is our reading of the two trees' insertion and the
  exceptions; the cells' origin was not traced in the repair's log.
- ``free_rsp_ptr[10]`` (hclk input, 700 ps budget, registered on both
  sides) to ``u_core.u_line_seq.u_free_response.taken_data[10]``: five
  delay cells and three buffers of hold repair (about 420 ps) between the
  pin and the register, against a capture clock 63 ps earlier than the
  launch reference (437.2 against 500.5 ps); -237.3 ps.

So the routed setup misses are first of all hold padding: on crossings
whose hold the shift mode times between two clock trees of very different
insertion, and on inputs whose hold is met by delay at the pin. Neither is
changed in this landing. Whether the shift mode should time the held-data
crossings' hold at all is a question for the constraints (in shift both
sides are one clock, so an exception there needs a proof or a bench
assertion under the project's rules); a shorter hclk tree (s11's
``trunk.tcl``) shrinks the gap either way.

Sign-off's timing group
-----------------------

``signoff run signoff/cmp_partition.toml --only timing -j 6 -D
results=build/flow/results/asap7/cmp_partition/s10`` was started on the
final layout at 12:26. It extracted its own parasitics for SS, TT and FF
and ran one STA session per mode and corner, one at a time, about six
minutes each. At the landing six of the nine sessions had ended and the
run had given no verdict. Its full-mode SS setup report opens on the same
path and the same slack as our session: ``u_regs.idle_threshold[4]`` to
``u_regs.hclk_idle_threshold[4]``, -0.3314 ns. The rest of its reports was
not read, and the run was ended by the stop. Before that it printed its
slack and electrical items (``OPEN slack, 35 of 51 items passed, 4,528
s``; corners passed), among them: setup -331.36 ps at SS (943 of 74,749
endpoints) and -57.3 ps at TT (47, ``meta_rsp_fields[0]``), output setup
-112.8 ps at SS (224 of 595, ``mfill_rsp_data``) and -20.5 ps at FF (one),
hold in shift at SS -199.4 ps (193 endpoints, the read FIFO's write-pointer
synchronizers) and output hold in shift at SS -91.3 ps (171, the channel
command outputs); slew over the limit on 841 to 5,144 pins per mode and
corner, worst 1.30 ns at SS on the scan enable tree's buffers
(``scan_en_buffer_0_*``, limit 0.32 ns), and 2 pins over capacitance (25.1
fF against 23.04). The items printed as open were not all read, and the
run gave no verdict before the stop.

Shift-mode hold: why our sessions missed it
-------------------------------------------

Sign-off's shift hold of -199.4 ps is on paths from the channel domain's
read FIFO pointer (``u_chan_seq.u_read_fifo.write_gray[3]``, behind the
channel root gate) into the first stage of its hclk synchronizer (behind the
hclk root gate). In shift both gates pass scan_clk, and the hclk register
sits about 280 ps later on its tree. Both root gates are the kit's ICG, with
scan_en on their SE pins, and OpenSTA passes no clock edge through that cell
while SE is held at 1. Our sessions read the SDC with scan_en at 1, as
sign-off does, so every register behind a root gate was unclocked in them.
One session on this layout (slow corner, the flow's SPEF) read both ways:

    ============================  ==========  ===========================
    scan_en in the shift mode     hold (ps)   unconstrained endpoints
    ============================  ==========  ===========================
    held at 1 (as sign-off)        +32.0       64,957 (D and SI pins
                                               behind the gates, channel
                                               command outputs)
    left free                     -199.3       37,366 (the SE pins, fed
                                  (364)        by the free scan_en)
    ============================  ==========  ===========================

With scan_en free the session reproduces sign-off's worst path to 0.1 ps.
Since commit 497b90d the flow's own sessions (every ORFS step that make
runs, and ``make measure``) set ``SDC_SCAN_EN_FREE=1``, and the SDC then
leaves scan_en free in shift, which times the scan flops' D and SI pins
alike. The hold repair of the shift mode (``grt_shift.tcl``) therefore sees
these paths from run s11 on. This layout was not repaired again: the
routed database would need the shift hold repair as an ECO, which was not
run, so its shift hold stays missed.
