Partition: placed setup timing by RTL changes
=============================================

We placed the partition after each group of RTL changes and read its setup
slack in the three modes. The aim is every mode within 50 ps of the period
at placement, before the repair after the clock tree, by shortening paths
in the RTL. Each run is
``make place LEVEL=cmp_partition VARIANT=<variant> NUM_CORES=4``, which
synthesizes, floorplans and places the partition for wire length with the
resize step, swaps in the scan flops and prints one ``mode`` line per mode.
Slack is at the slow corner with ideal clocks, placement parasitics, the
root clock gates in place, 5% OCV and the setup uncertainties of the
partition's SDC. The worst paths come from the mode logs
(``3_modes_<mode>.log``) and from an OpenSTA session on each placed
database that lists the worst path to every failing endpoint of the full
mode.

The target is not reached. The full and reduced modes improved from
-585.4 ps and -1,425 ns of TNS at the start to -386.6 ps and -604 ns on the
final RTL (97b3cba), with -342.2 ps and -276 ns as the best run on the way.
The shift mode stays at about -400 ps on the scan outputs, which no RTL
change reaches.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - full WNS, TNS (ps)
     - reduced WNS, TNS (ps)
     - shift WNS, TNS (ps)
     - worst ``ch_fast``, full (ps)
     - core cells
   * - 0
     - 309187a (start)
     - -585.4, -1,425,348
     - -585.4, -1,391,881
     - -362.6, -2,017
     - -82.8
     - 190,441
   * - 1
     - 3359749
     - -645.6, -592,732
     - -645.6, -573,610
     - -427.8, -2,162
     - -60.0
     - 194,582
   * - 2
     - d874dd1
     - -342.2, -275,680
     - -342.2, -275,680
     - -424.8, -2,145
     - +53.1
     - 194,685
   * - 3
     - 6f5699b
     - -408.8, -435,165
     - -408.8, -409,736
     - -373.2, -1,998
     - -67.0
     - 192,641
   * - 6
     - 97b3cba
     - -386.6, -604,362
     - -386.6, -558,351
     - -401.2, -2,136
     - -66.9
     - 193,081

Runs 4 and 5 were stopped in synthesis and replaced by run 6 on the final
RTL. The first attempt of run 6 was killed in the resize step by signal 9
and was started again from synthesis. ``ch_slow`` and ``ring_clk`` met by more than 350 ps in every run. In
the reduced mode the worst path is the same ``hclk`` path as in the full
mode. The worst ``ch_fast`` path moves between the read FIFO's storage
enables and the channel reset's fanout and changes sign from run to run
with placement alone, since no change touched the channel domain.

The full mode at the start and at the end::

    mode full: setup WNS -585.4 ps, TNS -1425348.4 ps, hold WNS -0.0 ps
    u_core.u_host_port.req_bytes[31]$_SDFFCE_PP0P_/D  918.45 1503.84 -585.39 (VIOLATED)

    mode full: setup WNS -386.6 ps, TNS -604361.7 ps, hold WNS -0.0 ps
    u_core.busy$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  922.03 1308.60 -386.57 (VIOLATED)
    u_chan_seq.u_cmd_queue.g_entry[9].blocking_reads[11]$_SDFF_PN0_/D  946.20 1319.05 -372.84 (VIOLATED)

The worst path of run 6 starts at ``u_clock_ctrl.u_hclk_hrst_sync.held``,
the synchronized ``hclk`` reset, whose wire and fanout reach the core's busy
flag and the command queue's read blockers. TNS is higher than in runs 2
and 3, which still had the output register on decoded lines that 97b3cba
takes out (see Throughput). The endpoints of run 6 were not listed family
by family.

Path families and fixes
-----------------------

Host request accept. In run 0 the worst path ran from
``u_write_merge.open[2]`` through the match, hit and direct-read flags to
``accept`` and on to the enables of the 324-bit request register, the
4,096 entry data flops, the byte-valid flags and the match registers, about
3,000 failing endpoints down to -585 ps. The request register became two
slots that load in turn (3359749, d53d3e0). An empty slot follows the queue
head, so its load needs no decision, and ``accept`` only clears a valid bit
and moves the slot pointer. Each slot keeps its line compares with the merge
entries and with the two fetched lines of the read buffer, made as the slot
loads and kept current when the request ahead of it opens an entry or
fetches a line. Host data reaches its entry one cycle after the write is
taken, from a stage of registered enables, and an encode read of that entry
in that cycle takes the bytes from the stage. The 256-bit data mux has its
own copy of the slot pointer, held inverted so that synthesis keeps both
flops, because in run 1 the pointer's tree for the data mux sat in front of
every control field (-646 ps at ``half_full``).

Response path. In run 1 the line-ready count, the response decision and
the order queue's read mux drove the read buffer's line select and the
256-bit spare of the response stage (-444 ps, 256 endpoints). The ready and
landing-room flags are now registered from the next cycle's counts, an empty
spare follows its input, a descriptor reaches the response head through one
register behind it, and the read buffer registers a one-hot select over
line and half that is clear for write responses and direct reads
(1311078, d53d3e0, 6f5699b, dacb103). The response mux needs no half or
response-kind mux behind it.

Base-delta encoder, first stage. The range checks of all words were reduced
to three flags ahead of the first register (-226 ps). The per-word results
are registered and reduced in the second stage, which had slack (d874dd1).

Raw store. The route queue's read mux decided whether a read beat was a
pointer or line data, and that decision enabled the 16 x 256-bit raw store
(-107 ps, 1,346 endpoints in run 2). The route of the next beat is now held
in a flop, read a cycle ahead (56d6aac).

Throughput
----------

Each commit below passed ``signoff run signoff/hearne_cmp.toml --only
lock,design,bench`` (29 of 29 items). Where the last column says so, the
partition's configuration (the same command on
``signoff/cmp_partition.toml``, 15 of 15 items) passed too and printed the
same figures.

.. list-table::
   :header-rows: 1

   * - commit
     - full rate
     - reduced rate
     - random writes
     - full-rate read pass
     - partition bench
   * - 3359749
     - 2.500
     - 3.316
     - 4.375
     - not read
     - passed
   * - d874dd1
     - 2.500
     - 3.316
     - 4.391
     - not read
     - passed
   * - d53d3e0, 6f5699b
     - 2.500
     - 3.316
     - 4.391
     - not read
     - not run
   * - dacb103
     - 2.500
     - 3.316
     - 4.391
     - not read
     - passed
   * - 56d6aac
     - 2.500
     - 3.316
     - 4.391
     - 2.168
     - passed
   * - 97b3cba
     - 2.500
     - 3.316
     - 4.379
     - 2.000
     - passed

The figures are the worst channel of each pass, so the write pass sets the
full-rate figure and hides the read pass. An output register on decoded
lines (e58119c) ended the decoder's last adder before the landing ring and
the merge entries (-343 ps in run 0), but it added a cycle to the loop of
six lines between a landing reservation and the response that frees the
slot, and the full-rate read pass slowed from 2.000 to 2.168 cycles per
block on every channel. We took it out again (97b3cba) and read the pass
back at 2.000. The start commit was not benched in this work. Its own
record gives 2.500 and 3.316, with reads at 2.000 and 2.996.

What is left
------------

In run 3 (6f5699b), ahead of the last changes, listed endpoint by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - failing
     - cause
   * - ``u_order.has_space``, ``u_write_merge.valid``, ``half_full``, ``u_order.storage``
     - -408.8
     - about 1,200
     - the accept decision from the slot fields through ``write_go``, hit and allocate into the order queue's push and the 512 byte-valid flags
   * - ``u_line_seq.op_line``, ``op_entry``, ``op_write``
     - -177.7
     - about 600
     - a host read's fetch decision pushes the operation queue
   * - ``u_hclk_hrst_sync.held`` to many ``hclk`` flops
     - -169.0
     - about 30
     - the synchronized reset's wire and fanout ahead of logic (the worst path of run 6 at -386.6 ps)
   * - ``u_chan_seq.u_cmd_queue.beat_slot``
     - -110.8
     - about 790
     - write beat store enables from its allocation pointer
   * - ``u_line_seq.u_free_request``, ``u_meta_client.u_request``
     - -82.0
     - about 35
     - ``free_req_ready`` and ``meta_req_ready`` enable their output registers after 700 ps of input delay
   * - ``u_write_merge.data`` from ``u_read_return``
     - -42.1
     - about 90
     - decoded lines into the merge entries (with the output register that 97b3cba removes)
   * - ``scan_out`` (shift)
     - -373.2
     - 8
     - a lockup latch that opens on the falling edge at 5 ns drives each chain output, which carries 5 ns of output delay

The next fixes we see:

- Give each request slot its own registered write, hit and allocate flags,
  so ``write_go`` and ``write_accept`` start from flops, and leave the order
  queue's space flag one entry short so that it does not wait for the push.
- Move the byte-valid flags into the data write stage, with ``half_full``
  formed from the flags and the pending stage, and the complete-line test
  taken from ``half_full``.
- Rebalance the decoder's last stages within its latency of 9, since a
  register after it slows reads.
- The shift mode needs a constraint or a chain end on a flop, which is
  outside the RTL.

Two attempts were dropped:

- The core took its reset from a registered copy of the synchronized reset,
  to end the synchronizer's wire and fanout at one flop. The copy also
  delays the assertion by one edge, so ``host_rsp_valid`` stayed high for a
  cycle into ``hrst_n`` and the reset test failed (response with no request
  outstanding).
- Read beats were registered before the raw store. The reset test with
  seed 2 then found two reads issued to the PHY after ``hrst_n`` and before
  any new host request. The change only moves read completion by one cycle,
  so the test may have met an older reset hazard at a new cycle. It was not
  diagnosed, and the change was not kept.

What was not run
----------------

- No clock tree, repair, routing or sign-off timing on the changed RTL, and
  hold only from the mode lines at placement.
- Mutants, coverage, gate-level simulation and the four-state reset check
  were not run on the changed RTL. The encoding unit test
  (``tests/unit/encoding/run``) passed 853 of 853 on d874dd1.
- The partition bench was not run on d53d3e0 and 6f5699b alone, only on the
  later commits that contain them.
