Partition: RTL changes for placed setup paths
=============================================

Run r2's placement of the RTL of 36355a6 misses setup by 263.7 ps in the
full and reduced modes (slow corner, placement parasitics, ideal clocks),
with -1,167 ns of TNS on 11,657 endpoints. We changed the RTL in three
rounds. Each round listed the failing endpoints of a placed database,
grouped them by register, changed the groups that cost the most, and judged
the changes on synthesized netlists without wires. The first round worked
from run r2's placement. Its RTL was then placed as variant ``pt``, and the
second round worked from that placement. The third round worked from run
r6's placement of the second round's RTL and was placed twice as variant
``pr``.

Method
------

- Placed groups: an OpenROAD session (3 threads) on r4's ``3_place.odb``
  (r2's placement), both corners' Liberty as the flow reads them, the
  partition's SDC in mode ``full``, ``estimate_parasitics -placement``.
  ``find_timing_paths`` gave the worst path to every failing endpoint,
  which we grouped by register name, and ``report_checks -to`` gave the
  worst path of each group.
- Synthesis: ``make synth LEVEL=cmp_partition VARIANT=pt NUM_CORES=3``
  (6 minutes) on the changed RTL, against r4's ``1_synth.odb`` of 36355a6.
  Each netlist was read in OpenROAD without placement, so without wires,
  with the same Liberty and SDC, and ``report_checks -to`` gave the worst
  path into each register group. The levels are the cell outputs on that
  path.

At synthesis the whole design has +66.1 ps before and +61.1 ps after, set
by the ``meta_req_ready`` and ``free_req_ready`` inputs in both. The
groups below start with 240 to 310 ps of slack at synthesis and lose about
550 ps to wire and fanout at placement, so the levels and slack here only
rank the changes. Whether the placed target is met must be read at the next
placement.

First round: placed groups of run r2
------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - TNS (ns)
     - cause
   * - ``u_chan_seq.u_cmd_queue.beat_slot``
     - 3,072
     - -223.9
     - -475.5
     - the metadata queue's head read, ``meta_cmd_valid`` and the
       allocation into the enables of 24 beat slots
   * - ``u_core.u_write_merge.data``
     - 3,390
     - -242.7
     - -360.0
     - ``u_read_return.fall_valid`` selecting both 512-bit line muxes
       and gating both valids
   * - host accept: ``u_order.storage``, ``u_line_seq.op_line``,
       ``op_entry``, ``op_write``, ``op_meta_ok``, ``u_write_merge.valid``,
       ``line``, ``half_full``, ``u_order.has_space``, ``write_ptr``
     - 1,335
     - -263.7
     - -181.4
     - ``req_slot``'s copy (``_343279_``, 410 ps to its read mux output),
       ``write_go``, hit and allocate, then about 180 ps of wire into the
       order queue and the operation queue
   * - ``u_core.u_read_buffer.ring``, ``land_room``
     - 2,554
     - -207.8
     - -90.3
     - ``fall_valid`` again
   * - ``u_clock_ctrl.u_hclk_hrst_sync.held`` to 82 register groups
     - 416
     - -221.8
     - -17.4
     - the synchronized reset's wire, about 900 ps of repeaters
   * - ``u_core.u_meta_client.b_word``
     - 18
     - -202.7
     - -1.6
     - the stage B select ahead of the 32-bit channel offset adder

The generated register ``_343279_`` is the read address of ``req_slot``
that Yosys rebuilds when it maps the slot arrays, and ``_343299_`` is the
same for ``u_cmd_queue.mfill_head``.

First round: changes
--------------------

- Host accept (c50addc). The order queue and the operation queue load from
  an input register each, so the accept decision and the flush choice
  reach one register instead of the storage enables. Both space flags keep
  one entry back for the entry in that register. The request's valid,
  write and half flags, its merge-entry matches and its read-buffer hits
  are registered from the slot of the next cycle, so the decision no
  longer starts behind the slot pointer's read mux.
- Beat store (f5a4bfa). Write beats reach their slots one cycle after the
  allocation, from a registered copy of the data, pair pointer and beat
  count. The descriptor enters the crossing FIFO on the same edge at the
  earliest, so the held-data exception on ``beat_slot`` still holds.
- Fallback select (1bfb169). The landing and merge sides each take a flop
  of their own (``fall_land``, ``fall_merge_valid``). A fallback half is
  chosen only while the decoder is empty, so no priority over the
  decoder's output is needed.
- Metadata word (1d21eff). The channel offset is added as each source is
  registered, and stage B only selects.

A write's response and a read that fetches its line now take one more
cycle. The specification gives no latency for either, so it is unchanged.

First round: results at synthesis
---------------------------------

Worst path into each group, slow corner, mode ``full``, no wires.

.. list-table::
   :header-rows: 1

   * - group
     - before: slack (ps), levels
     - after: slack (ps), levels
   * - ``u_order.storage``
     - +305.7, 16
     - +621.6, 7
   * - ``u_order.write_ptr``
     - +309.9, 15
     - +596.6, 7
   * - ``u_line_seq.op_line``, ``op_entry``
     - +284.7, 17
     - +589.6, 9
   * - ``u_line_seq.op_write``
     - +295.0, 16
     - +639.5, 8
   * - ``u_write_merge.valid``
     - +298.4, 16
     - +403.5, 14
   * - ``u_write_merge.line``
     - +395.2, 15
     - +496.2, 12
   * - new ``u_host_port.order_push``
     - --
     - +327.1, 16
   * - new ``u_line_seq.in_*``
     - --
     - +318.3, 15
   * - new ``u_host_port.req_valid``
     - --
     - +240.5, 18
   * - new ``u_write_merge.match``
     - --
     - +237.1, 17
   * - ``u_chan_seq.u_cmd_queue.beat_slot``
     - +245.9, 17
     - +520.5, 12
   * - new ``u_cmd_queue.store_*``
     - --
     - +403.2, 14
   * - ``u_write_merge.data``
     - +354.9, 14
     - +399.3, 13
   * - ``u_read_buffer.ring``
     - +444.2, 12
     - +469.8, 12
   * - ``b_word`` from ``hint_wait``
     - +255.2, 14
     - +646.9, 7
   * - ``b_word`` from ``hint_line``
     - +276.3, 14
     - +278.0, 14

The storage groups of the two queues and of the beat slots lose about half
their levels. The new input and request registers are as deep as the old
paths, but each of their groups holds one to 39 flops where the old paths
ended on hundreds, so they should lose far less to fanout and wire once
placed. Some groups moved
the other way at synthesis: ``u_cmd_queue.line_open`` from +273.7 to
+220.4 ps (19 levels, from ``pair_free_ptr``), ``u_read_buffer.land_room``
from +208.5 to +184.7 ps, and ``u_line_seq.op_meta_ok`` from +315.4 to
+246.6 ps. None of their logic changed, so we take this for synthesis
moving its structure.

The partition has 209,982 cells and 27,447 um2 after synthesis, against
208,255 and 27,327 um2 on 36355a6.

First round: function
---------------------

After each change, ``signoff run signoff/cmp_partition.toml --only
lock,design,bench`` (15 of 15), the same on ``signoff/hearne_cmp.toml``
(29 of 29) and ``tests/reset_x/run`` (30 of 30) passed. Every run gave
2.000 cycles per block at full rate and 2.996 at reduced rate. Random
tag-changing writes went from 4.105 to 4.129 cycles per block with the host
accept change and stayed there.

Second round: the first round placed
------------------------------------

The RTL of 1d21eff was placed as variant ``pt`` with ``make place
LEVEL=cmp_partition VARIANT=pt NUM_CORES=6``. Setup at the slow corner with
placement parasitics and ideal clocks, in the full mode:

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - run r2
     - 36355a6
     - -263.7
     - -1,167
     - 11,657
   * - ``pt``
     - 1d21eff
     - -493.3
     - -570.6
     - 3,564

The reduced mode reads the same WNS on ``pt`` (-566.3 ns of TNS), and the
shift mode meets by +390.6 ps. TNS halved, and the beat slots, the queue
storage and the host accept decision left the list, but the worst slack
nearly doubled::

    mode full: setup WNS -493.3 ps, TNS -570619.6 ps, hold WNS -0.0 ps
    mode full: 202523 core cells, 0.0% SLVT

We listed the worst path to every failing endpoint of ``pt``'s
``3_place.odb`` again (an OpenROAD session, 3 threads, as in the first
round) and grouped them by register:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - TNS (ns)
     - cause
   * - ``u_write_merge.data``
     - 2,089
     - -493.3
     - -440.5
     - the new flop ``u_read_return.fall_merge_valid`` (an SDFHx1 with
       131 ps of slew) selects the 512-bit merge line and gates the merge
       valid, through BUFx2 stages of fanout 10 (150 ps each) and a NOR2x1
       into the enables of every merge entry. The decoder's output valid
       ``u_decoder.sum_second[4]`` reaches the same enables at -365.5 ps.
   * - ``u_cmd_queue.g_entry[*].blocking_reads``
     - 144
     - -322.9
     - -33.8
     - the synchronized ``hclk`` reset
   * - ``u_read_buffer.ring``
     - 633
     - -99.4
     - -26.0
     - ``u_read_return.fall_land`` into the 512-bit landing line mux
   * - ``u_meta_client.b_word``
     - 39
     - -285.4
     - -5.1
     - ``u_host_port.hint_line`` through the 32-bit channel offset adder
       and the stage B select, and from the ``part_id`` port through the
       same adder at -122.2 ps
   * - ``u_write_merge.half_full``
     - 16
     - -354.2
     - -3.5
     - Yosys's copy of the request slot pointer (``_345860_``) through four
       BUFx2 stages, the slot mask mux and the 32-byte reduction
   * - ``u_decoder.sum_second``, ``sum_first``, ``wait_valid``,
       ``u_enc_base_delta.stage_valid``, ``s1_valid``,
       ``u_enc_bit_plane.stage_valid``
     - 10
     - -369.6
     - -3.5
     - the synchronized ``hclk`` reset
   * - ``u_line_seq.head_select``, ``u_meta_client.live``,
       ``u_read_buffer.select_next``
     - 18
     - -331.6
     - -5.3
     - the synchronized ``hclk`` reset
   * - ``u_meta_client.u_request.spare_data``,
       ``u_host_port.u_response.spare_data``
     - 60
     - -213.3
     - -5.3
     - the synchronized ``hclk`` reset

The synchronized ``hclk`` reset starts the worst path of 398 failing
endpoints in 78 register groups (-73 ns of TNS). It leaves
``u_hclk_hrst_sync`` through the scan-mode bypass of the reset synchronizer
(``rst_n_out = scan_mode ? rst_n_in : held``, an AO21x1 with 223 ps of
slew), and that is the logic the reset passes before it reaches its
registers. Behind it, repeaters and BUFx2 stages of fanout 10 bring it to
the far registers about 1,200 ps after the clock edge, so a register that
takes the reset at its D pin misses by 300 ps wherever it is placed. The
synchronizer stays as it is. Instead we took registers off the reset net
where the reset is not needed, and gave the datapath pipelines a local
reset one edge late.

Second round: changes
---------------------

- Merge select (8370658). The merge line mux takes its select from four
  flops, one for each 128-bit quarter. Each half has a flop qualified by
  that half and an inverted twin, so that Yosys keeps all four, and the
  merge halves and last flags are read from the twins with no mux.
- Merge valid (b808993). The decoder also shows the valid and user of its
  next output. ``read_return`` registers the merge valid and one flag per
  half (the valid qualified by the half that is written), and the byte
  enables of ``write_merge`` take the half flag and the entry select only.
- Landing side (0c604cd). The landing line mux, halves, last flag and valid
  are built the same way, so ``fall_land`` and the decoder's ``out_user``
  are no longer read in the core.
- Read blockers (65ab86d). ``blocking_reads`` and ``entry_blocked`` of the
  command queue take no reset. Both are written when their entry is
  allocated and read only while it waits to be pushed, and with every entry
  closed from the first reset edge they clear on the second in any case.
- Pipeline reset (de61be1). The encoders, the fit check and the decoder take
  the reset from two local registers, one edge late (``encode_rst_n``, and
  ``decode_rst`` held inverted so that Yosys keeps both). Nothing enters
  these pipelines in the first cycle after a reset, because no request is
  taken in that cycle, and what they deliver in the first cycle of a reset
  meets ``write_merge``, ``read_return``, ``read_buffer`` and the event
  register, which are in reset by then.
- Head select (9ab9aaf). ``u_line_seq.head_select`` takes no reset. It is
  formed again every cycle, and only a loading operation reads the payload
  behind it.
- Spare data (94fba30). The spare register of ``out_stage`` takes no reset,
  since it is read only while its valid is set. The output data register,
  which leaves the partition, keeps its reset.
- Byte mask (ac94e65). The request's byte mask is registered from the slot
  of the next cycle, like its write and half flags, so the byte enables and
  the half-full reduction start from flops.
- Hint word (bbd5a28). The host port adds the channel's word offset ahead
  of its hint register, for the captured word and for the two lookahead
  words as they are captured, so ``b_word`` sees only the select.
  ``part_id``, a static strap, lands in a register of the core before any
  adder.

Registering the hint once more inside ``meta_client`` was tried before the
last change and dropped. It ended the adder path as well, but the random
tag-changing writes slowed from 4.129 to 4.258 cycles per block.

Second round: results at synthesis
----------------------------------

``make synth LEVEL=cmp_partition VARIANT=pt2 NUM_CORES=3`` on 94fba30,
against ``pt``'s synthesis of 1d21eff, each read in OpenROAD without
placement, as in the first round. Worst path into each group, slow corner,
mode ``full``, no wires:

.. list-table::
   :header-rows: 1

   * - group
     - 1d21eff: slack (ps), levels, from
     - 94fba30: slack (ps), levels, from
   * - ``u_write_merge.data`` from the merge selects and valids
     - +399.3, 13 (``fall_merge_valid``)
     - +460.8, 12 (``merge_halves[0]``)
   * - ``u_write_merge.data``, worst of all
     - +399.3, 13 (``fall_merge_valid``)
     - +425.8, 13 (``u_fit_check.out_valid``)
   * - ``u_read_buffer.ring`` from the landing selects and valids
     - +469.8, 12 (``fall_land``)
     - +558.9, 11 (``fall_land_half_n[0]``)
   * - ``u_write_merge.half_full``
     - +336.7, 14 (``_345860_``, slot pointer)
     - +395.4, 15 (``u_write_merge.open[1]``)
   * - ``u_write_merge.valid``
     - +403.5, 14 (``u_write_merge.open[3]``)
     - +349.3, 16 (``u_write_merge.open[1]``)
   * - ``u_meta_client.b_word``
     - +278.0, 14 (``u_host_port.hint_line[5]``) and +370.7, 13 (``part_id[1]``)
     - +331.6, 14 (``u_meta_client.refs[1][0]``)
   * - ``u_host_port.hint_line``, now ``hint_word``
     - +354.8, 13
     - +308.6, 14
   * - new ``u_host_port.req_mask``
     - --
     - +252.6, 18 (``u_write_merge.closed[1]``)
   * - new ``u_read_return.merge_valid``, ``merge_halves``
     - --
     - +318.3, 16
   * - new ``u_read_return.land_valid``
     - --
     - +348.9, 14
   * - ``u_cmd_queue.g_entry[*].blocking_reads``
     - +225.8, 19
     - +243.1, 17
   * - ``u_line_seq.head_select``
     - +310.1, 16
     - +334.7, 14
   * - decoder and encoder valids
     - +608.7, 8 (the reset)
     - +698.4, 6 (``work_first``), and +832.3 to +851.2, 2 to 3 from the local reset registers
   * - ``u_meta_client.u_request.spare_data``
     - +275.3, 17
     - +316.8, 15

Without wires the reset paths have about 600 ps to spare, so the table
cannot show the reset changes. For those the measure is
that the registers left the reset net. The fan-out cone of
``u_hclk_hrst_sync.held`` in the synthesized netlist, traced through every
gate to the next register, went from 1,945 registers and 3,449 gates to
1,442 registers and 2,377 gates.

We counted the loads of the select flops in the synthesized netlist (the
pins on the flop's output net, and the cells behind any buffers and
inverters on it):

.. list-table::
   :header-rows: 1

   * - register
     - RTL
     - pins on its net
     - cells behind buffers
   * - ``fall_merge_valid``
     - 1d21eff
     - 1
     - 779
   * - ``fall_land``
     - 1d21eff
     - 3
     - 772
   * - ``fall_merge_half[0]``, ``[1]``
     - 94fba30
     - 2, 3
     - 256, 256
   * - ``fall_merge_half_n[0]``, ``[1]``
     - 94fba30
     - 3, 3
     - 257, 256
   * - ``fall_land_half[0]``, ``[1]``
     - 94fba30
     - 1, 1
     - 256, 256
   * - ``fall_land_half_n[0]``, ``[1]``
     - 94fba30
     - 1, 1
     - 259, 258
   * - ``merge_halves[0]``, ``[1]``
     - 94fba30
     - 1, 1
     - 8, 8
   * - ``merge_valid``, ``land_valid``
     - 94fba30
     - 1, 5
     - 1, 5
   * - ``encode_rst_n``, ``decode_rst``
     - 94fba30
     - 1, 9
     - 5, 9

Each select flop reaches 256 cells, about two for each of its 128 mux bits,
against 779 for ``fall_merge_valid`` and 772 for ``fall_land`` before. All
four merge flops and all four landing flops are in the netlist under their
own names, so Yosys kept the copies. The inverted twins are what keeps them
apart, since flops with equal inputs are merged whatever their names. A
keep attribute on the register does not stop this in Yosys 0.69, which we
checked on a small module with four copies of one flop.

The merge and landing selects now start 12 and 11 levels from the entry
and ring registers, against 13 and 12, and each select flop drives a
quarter of the fanout that ``fall_merge_valid`` and ``fall_land`` drove.
The worst path into the merge entries is now the fit check's result write.
``u_write_merge.valid`` lost 54 ps to a deeper enable from ``open``,
whose logic did not change, and the new ``req_mask`` register is 18 levels
deep behind the accept decision, which the placement must show to be
short enough. The whole design reads +27.1 ps at synthesis against +61.1,
set in both by ``meta_req_ready`` into ``u_meta_client.u_request.out_data``,
whose logic is unchanged. The synthesis of bbd5a28 read +32.2 ps on that
path.

The partition has 211,688 cells and 27,618 um2 after synthesis, against
209,982 and 27,447 um2 on 1d21eff.

Second round: function
----------------------

After each change, ``signoff run signoff/cmp_partition.toml --only
lock,design,bench`` (15 of 15), the same on ``signoff/hearne_cmp.toml``
(29 of 29) and ``tests/reset_x/run`` (30 of 30) passed, with 2.000 cycles
per block at full rate, 2.996 at reduced rate and 4.129 for random
tag-changing writes. ``tests/unit/encoding/run`` passed 853 of 853 after the
decoder's ports changed (b808993, 0c604cd).

What is left
------------

- The synchronized ``hclk`` reset still reaches about 70 register groups
  through its long net, among them ``u_meta_client.live`` (-325.6 ps),
  ``u_read_buffer.select_next`` (-324.2 ps), ``u_cmd_queue.alloc_ptr``
  (-320.1 ps) and ``entry_valid`` (-294.9 ps), the ``write_merge`` entry
  flags (-283 ps) and the output registers of the host response and the
  metadata request (-164.8 and -161.6 ps). These are state that must be
  reset, and several of them drive port registers, so a late reset was not
  tried on them. A third local copy of the reset would be merged with
  ``encode_rst_n`` by Yosys, so more copies need another way to keep them
  apart. A tree of copies with asynchronous assertion and synchronous
  release would keep the assertion edge, but those flops would be reset
  synchronizers, which the scan flow, the SDC and the crossing check must
  then exclude. It was not started.
- ``mfill_rsp_data`` (64 endpoints, -131.6 ps),
  ``u_meta_client.hint_wait_word`` (-211.5 ps, 17 levels from ``refs`` at
  synthesis) and ``u_phy_side.current_addr`` (-93.7 ps) were not changed.
- ``free_req_ready`` and ``meta_req_ready`` into their output registers
  were not changed. The ready already enables only the output register and
  its spare, and a rewrite of the hold condition would most likely be
  mapped back to the same enable.
- The groups of the first round that synthesis moved the other way
  (``u_cmd_queue.line_open``, ``u_read_buffer.land_room``,
  ``u_line_seq.op_meta_ok``) were not looked at again.

Placement of the second round
-----------------------------

The second round's RTL (commit 60cbad7) was placed with the flow of that
commit (``make place LEVEL=cmp_partition NUM_CORES=8``, 51 minutes, under
swap beside the top's mutant check). Slow corner, placement parasitics,
ideal clocks:

.. list-table::
   :header-rows: 1

   * - RTL
     - setup WNS (ps)
     - TNS (ns)
     - cells placed
   * - 36355a6 (run r2)
     - -263.7
     - -1,167
     - 200,758
   * - first round
     - -493.3
     - -570.6
     - 202,523
   * - second round
     - -447.4 (full, reduced); +391.2 (shift)
     - -104.4
     - 204,000

The worst path is now a single one, the synchronized ``hclk`` reset through
the scan-mode bypass and 1.2 ns of buffered wire to ``u_core.ev_line_read``::

    u_clock_ctrl.u_hclk_hrst_sync.held$_DFF_PN0_/QN   69.6
    _185200_/Y (AO21x1)                              178.6
    ... 13 buffers ...
    u_core.ev_line_read$_SDFF_PN0_/D                1391.7
    slack -447.4 ps

The groups by total negative slack::

    GROUP    428   -303.8      -47.6 u_core.u_write_merge.valid[*][*]
    GROUP     64   -131.0       -4.7 mfill_rsp_data[*]
    GROUP     34   -199.5       -4.6 u_core.u_line_seq.cur_line[*]
    GROUP     48   -154.1       -3.3 u_core.u_meta_client.u_request.out_data[*]
    GROUP     32   -135.7       -2.2 u_core.u_host_port.req_mask[*]
    GROUP    120   -127.9       -1.7 u_core.u_write_merge.data[*][*]
    GROUP      8   -252.2       -1.6 u_core.u_write_merge.full[*]

``u_write_merge.data``, the worst group of the first round (2,089
endpoints, -493.3 ps), is down to 120 endpoints at -127.9 ps, and the
total is 11 times smaller than on the frozen RTL. The worst slack is not
yet within 50 ps: the reset's wire and ``u_write_merge.valid`` (from the
entries' ``open`` flags) are the next fixes.

Not run
-------

- The clock tree, routing and sign-off timing of the second round's RTL.
- Mutants, coverage, gate-level simulation and equivalence on either round.
  The mutant check can now draw faults in the new select flops and in the
  late pipeline reset, and whether the bench catches them was not measured.
- The removed resets and the late pipeline reset were checked only by the
  bench's reset tests and the four-state check, not by a proof.

Third round: placed groups of run r6
------------------------------------

Run r6 placed the second round's RTL (the partition's units as at 94fba30)
with the flow of main. We listed the worst path to every failing endpoint of
a copy of its ``3_place.odb`` as in the second round (an OpenROAD session at
3 threads, mode ``full``, placement parasitics) and took the launching
register of each path as its start. The mode reports of the run::

    mode full: setup WNS -415.0 ps, TNS -60249.5 ps, hold WNS -0.0 ps
    mode reduced: setup WNS -415.0 ps, TNS -60249.5 ps, hold WNS -0.0 ps
    mode shift: setup WNS 390.7 ps, TNS 0.0 ps, hold WNS 12.6 ps

801 endpoints fail in 103 register groups. The groups that cost the most:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst (ps)
     - TNS (ns)
     - start and cause
   * - ``u_write_merge.valid``
     - 358
     - -157.8
     - -25.5
     - ``u_order.has_space`` through ``write_go``, the hit and the
       allocation into the enables of the 512 byte-valid flops
   * - ``u_host_port.req_mask``
     - 32
     - -262.7
     - -7.0
     - ``u_host_port.req_half``, then the accept decision and the next
       slot pointer
   * - ``mfill_rsp_data`` (output ports)
     - 64
     - -191.9
     - -4.9
     - the output register, an SDFHx1 whose QN drives an INVx1 and a long
       wire to the pin
   * - ``u_meta_client.u_request.out_data``
     - 46
     - -77.6
     - -2.5
     - the ``meta_req_ready`` input (700 ps) into the enable
   * - ``u_write_merge.match``
     - 8
     - -415.0
     - -2.3
     - ``req_half`` as for ``req_mask``, the worst path
   * - ``u_write_merge.slot_match``
     - 16
     - -155.2
     - -1.9
     - the request FIFO's read pointer through the head line compare
   * - ``u_line_seq.cur_line``
     - 30
     - -97.5
     - -1.7
     - ``lc_cmd_beats`` through the operation's end
   * - ``u_write_merge.encode_pending``, ``encode_sel``
     - 16
     - -218.3
     - -2.9
     - ``req_half`` through the direct read decision
   * - ``u_line_seq.u_free_request.out_data``
     - 33
     - -72.3
     - -1.6
     - the ``free_req_ready`` input
   * - 47 groups behind the synchronized reset
     - 95
     - -153.6
     - -5.0
     - ``u_hclk_hrst_sync.held`` through the scan-mode bypass and its
       buffered net

The host accept decision starts the worst path of 451 endpoints (-42.3 ns).
Its worst path leaves ``req_half`` through about 230 ps of wire buffers,
since the same flop selects the 64 byte enables, and an inverter of fanout 8
that picks the half flags of the eight merge entries. The hit, the accept
decision and the next slot pointer (an XNOR2) follow, and about 430 ps of
buffers carry the pointer to the registered matches in the merge buffer::

    u_core.u_host_port.req_half$_DFF_P_/QN       126.1
    wire3518/Y, wire3517/Y (BUFx10, BUFx12)      276.2
    _191846_/Y (INVx1, fanout 8)                 427.2
    _192725_/Y (XNOR2x2)                         902.8
    ... 4 buffers ...
    u_core.u_write_merge.match[4]$_DFF_P_/D     1350.1
    slack -415.0 ps

The synchronized reset reached -447.4 ps on the placement of the second
round but only -153.6 ps here, since r6's placement buffers its net better.
It still reaches about 1,440 registers and would come back with any
placement that spreads them further, so we changed it first.

Third round: changes
--------------------

- Reset copies (45b802e). The synchronized ``hrst_n`` drives a new unit,
  ``reset_fanout``, of plain flops in three stages: two flops, four and
  eight. Each flop stores its source as it is or inverted, so that no two
  have equal inputs, and the odd copies are inverted back at the end. Every
  ``hclk`` register with a synchronous reset takes it from the copy of its
  unit group (``host_port``, ``write_merge``, ``meta_client``, ``line_seq``,
  ``read_return``, ``read_buffer``, the ``hclk`` side of ``chan_seq``, the
  ``hclk`` idle detection), so the whole domain still enters and leaves
  reset on one edge, three edges after the synchronizer. The handshake
  flops of the ports (``host_req_ready``, ``host_rsp_valid``,
  ``meta_req_valid``, ``free_req_valid``, ``mfill_req_ready``,
  ``mfill_rsp_valid``) also clear straight from the synchronizer, so no port
  shows a valid or a ready after the first edge of a reset, as the
  interface document asks and the bench checks from the third edge. The
  activity term of the ``hclk`` root gate keeps the gate open from the
  synchronizer's assertion until copy 7 is released. The specification's
  reset section and the interface document's reset and host-link sections
  give the new release edge.
- Free merge entry (4d32647). The free entry chosen to open next loads the
  request's line, byte valid, half flags and idle count in every cycle, so
  these enables no longer wait for the hit and the accept decision. A free
  entry's state is read by nothing.
- Merge half check (c8d0432). The merge buffer checks both halves of every
  entry and picks the request's half at the end, from an inverted copy of
  ``req_half`` of its own.
- Request matches (d7888d8). The merge buffer and the read buffer select
  their slot's line matches with a copy of the slot pointer kept beside them,
  the read buffer's held inverted. The accept decision now ends on these two
  flops instead of on the eight registered matches and two hit flags.
- Merge byte valid (eedbd3c). A merge reaches the byte valid one cycle late
  from the data write stage, as it reaches the data. The half flags, which
  the decisions read, change at once and count the bytes still in that
  stage, and ``line_done`` reads the half flags.
- Command queue entries (615b5db). The free entry at the allocation pointer
  takes the new command's fields and blocking mask in every cycle, so 696
  flops no longer wait for the allocation decision behind the metadata
  queue's head. An entry is allocated only while it is free, and nothing
  reads a free entry.
- Request byte mask (e3f235e). ``req_mask`` is read from the slots through
  the data mux's copy of the slot pointer, which takes 32 flops off the end of
  the accept decision.
- Slot matches (806d849). The slot matches take the entry chosen to open
  next as opening in every cycle, as the entry contents do.

The copies and the new select flops survive synthesis. All 14 flops of
``reset_fanout``, ``req_half_n`` and ``compare_slot_n`` are in the netlist of
806d849 under their own names, and the merge buffer's slot copy is there as a
register that Yosys rebuilt when it mapped the slot matches (``_345579_``,
whose D is ``u_core.next_slot``).

A register stage for the fill words (``mfill_rsp_data``, so that the output
register could stand at the pins) was tried and dropped. The fill words
then arrive a cycle later, and the full-rate workload fell to 2.035 cycles
per block in its write pass (random tag-changing writes 4.004).

Third round: results at synthesis
---------------------------------

``make synth`` of 806d849 (the second placement's own synthesis, 4 threads)
against r6's synthesis of 94fba30, each read in OpenROAD without placement.
Worst path into each group, slow corner, mode ``full``, no wires:

.. list-table::
   :header-rows: 1

   * - group
     - 94fba30: slack (ps)
     - 806d849: slack (ps)
   * - ``u_write_merge.valid``
     - +349.3 (376 endpoints under +400)
     - none under +400
   * - ``u_cmd_queue.entry_addr``, ``entry_start``, ``entry_beats``,
       ``entry_write``, ``blocking_reads``
     - +239.6 to +255.4 (540 endpoints)
     - none under +400
   * - ``u_write_merge.match``
     - +203.6
     - no register, selected at the start of the cycle
   * - ``u_host_port.req_mask``
     - +252.6
     - no register, selected at the start of the cycle
   * - ``u_write_merge.slot_match``
     - +258.7
     - +273.5
   * - ``u_host_port.req_half``
     - +257.8
     - +295.6
   * - ``u_host_port.req_slot``
     - +255.5
     - +321.8
   * - whole design
     - +27.1 (``meta_req_ready`` into ``u_request.out_data``)
     - +55.7 (``free_req_ready`` into ``u_free_request.out_data``)
   * - endpoints under +400 ps
     - 7,105
     - 5,977

We traced the fan-out cone of the synchronizer and of each copy through
every gate to the next register, as in the second round:

.. list-table::
   :header-rows: 1

   * - source
     - registers
     - gates
   * - ``u_hclk_hrst_sync.held`` on 94fba30
     - about 1,440
     - about 2,380
   * - ``u_hclk_hrst_sync.held`` on 806d849
     - 28
     - 39
   * - copy 0, ``host_port``
     - 300
     - 340
   * - copy 1, ``write_merge``
     - 84
     - 115
   * - copy 2, ``meta_client``
     - 234
     - 314
   * - copy 3, ``line_seq`` and the core's flags
     - 108
     - 129
   * - copy 4, ``read_return``
     - 84
     - 106
   * - copy 5, ``read_buffer``
     - 56
     - 76
   * - copy 6, ``chan_seq``
     - 555
     - 1,311
   * - copy 7, idle detection
     - 23
     - 31

The 28 registers behind the synchronizer are the six port flops, the
spares of the three output stages, the first two flops of ``reset_fanout``
and the 17 registers of the ``hclk`` idle detection, which see the reset
through the root gate's activity term. Copy 6 also counts the 176
descriptor FIFO entries, whose write enable the crossing reset gates.

The partition has 209,861 cells and 27,554 um2 after synthesis, against
211,688 and 27,618 um2 on 94fba30.

Third round: placements
-----------------------

Both placements ran with ``make place LEVEL=cmp_partition VARIANT=pr
NUM_CORES=4`` and the flow of main, the first on 4d32647 (reset copies and
free merge entry) and the second on 806d849 (all eight changes). Slow
corner, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS (ps), full and reduced
     - TNS (ns), full
     - failing endpoints
     - WNS (ps), shift
     - core cells
   * - r6
     - 94fba30
     - -415.0
     - -60.2
     - 801
     - +390.7
     - 203,911
   * - ``pr``, first
     - 4d32647
     - -246.8
     - -140.6 (reduced -124.5)
     - 1,167
     - +390.0
     - 203,982
   * - ``pr``, second
     - 806d849
     - -376.8
     - -35.3
     - 662
     - +390.5
     - 201,726

Hold at the fast corner reads -0.1 and -0.0 ps at placement. The second
placement uses 30,178 um2 (58%) of the core.

On the first placement no failing endpoint starts at the synchronizer or at
a copy, and ``u_write_merge.valid`` left the list. The command queue's
entries took their place: 720 endpoints behind the metadata queue's head
read (-211.5 ps, -104.2 ns into ``entry_addr``, ``blocking_reads``,
``entry_start``, ``entry_beats``), and the channel side's current command
behind ``send_ptr`` (116 endpoints, -225.7 ps, -16.0 ns), which no change
touched. Both came from the placement as much as from the RTL: r6's
placement of the same queue logic had no failing endpoint there. The queue
entries, the request byte mask and the slot matches were changed after it.

The second placement's groups by total negative slack::

    GROUP    159   -181.3      -13.1 u_core.u_write_merge.enc_line[*]       from fill_merge[6]
    GROUP    188   -158.1       -5.1 u_core.u_write_merge.data[*][*]        from fill_merge[6]
    GROUP     64   -201.3       -3.4 mfill_rsp_data[*]                      from mfill_rsp_data[18]
    GROUP     33    -51.4       -1.5 u_core.u_line_seq.u_free_request.out_data[*]  from free_req_ready
    GROUP      8   -254.8       -1.5 u_core.u_write_merge.encode_sel[*]     from _345579_
    GROUP     46    -59.9       -1.3 u_core.u_meta_client.u_request.out_data[*]  from meta_req_ready
    GROUP      1   -376.8       -0.4 u_core.u_host_port.req_valid           from u_write_merge.closed[7]

Again no failing endpoint starts at the reset, and the command queue and the
channel side are gone (3 endpoints left there). Two things remain:

- The merge byte valid change moved 128 loads a merge entry onto
  ``fill_merge``, the data write stage's merge flags, which also select the
  512 data bytes and the encoder's forwarding. That net now reaches the
  encoder input register and the entry data through four buffer levels
  (349 endpoints, -18.3 ns). The byte valid itself is down to 2 endpoints at
  -76.3 ps.
- The accept decision (82 endpoints, -7.2 ns) still sets the worst path. It
  now starts at the merge entries' ``closed`` flags, runs through the free
  entry check and the allocation into ``write_accept``, the next slot pointer
  and about 100 ps of wire buffers each way between the merge buffer and the
  host port, and ends on ``req_valid``, ``req_half``, ``req_write`` and the
  two slot copies::

      u_core.u_write_merge.closed[7]$_SDFFE_PN0P_/QN     89.3
      ... the free and allocation check (9 cells) ...     751.9
      wire1314/Y, wire1313/Y (BUFx6f)                    858.1
      _342247_/Y (XNOR2x2, the next slot)               1001.1
      wire1250/Y, wire1249/Y (BUFx6f)                   1231.6
      u_core.u_host_port.req_valid$_SDFF_PN0_/D         1314.3
      slack -376.8 ps

``mfill_rsp_data`` stays as it was: an SDFHx1 output register with an
INVx1 on a long wire to the pin, which the placement's repair does not size
up.

After the second placement one more change went in, judged at synthesis
only:

- Byte valid copy (e239c98). The byte valid takes its own inverted copy of
  the data write stage's merge flags, so ``fill_merge`` drives 65 cells an
  entry again, against 161 on 806d849, and the copy drives 64. Both copies
  are in the netlist. Synthesis reads +34.2 ps for the whole design (the
  ``meta_req_ready`` input) and 212,078 cells.

A flat form of the flush flag that the read decision waits for (without the
entry choice) was tried at synthesis and not kept: ``req_valid`` went from
+283.0 to +242.8 ps while ``req_half``, ``req_write`` and ``req_slot`` gained
13 to 32 ps.

Third round: function
---------------------

After each change, ``signoff run signoff/cmp_partition.toml --only
lock,design,bench -j 3`` (15 of 15), the same on
``signoff/hearne_cmp.toml`` (29 of 29) and ``tests/reset_x/run`` (30 of 30)
passed, each on the RTL of its commit. Every run gave 2.000 cycles per block
at full rate and 2.996 at reduced rate. Random tag-changing writes went from
4.129 to 4.148 cycles per block with the reset copies, which move the end of
every ``hrst_n`` by three cycles, and stayed there. ``tests/unit/encoding/run``
passed 853 of 853 on 806d849, although no change touched the codecs.

On the second placement's database (806d849), ``signoff run
signoff/cmp_partition.toml --only crossings -D
results=build/flow/results/asap7/cmp_partition/pr -D stage=3_place``
passed 17 of 17, so the reset copies and the port flops'
direct reset add no crossing, and ``tests/scan/run --level cmp_partition``
shifted all 8 chains (37,401 scan flops, 4,675 or 4,676 a chain, each equal
to the stitcher's line in that placement's log).

What is left
------------

- The host accept decision, -376.8 ps on the second placement. It runs from
  the merge entries' state through the flush flag that a read waits for and
  the free entry check, then crosses between the merge buffer and the host
  port twice. Taking the flush flag for the read decision from a register
  would cost a read one cycle after a flush appears, and needs the bench's
  throughput runs to judge.
- ``fill_merge``'s fanout, changed at synthesis only (e239c98). The next
  placement must show that ``enc_line`` and the entry data are back.
- ``mfill_rsp_data`` (-201.3 ps): the flow does not size up the output
  register and its inverter on the long wire to the pin. A register stage
  costs the workload, so this belongs to the flow or the pin placement.
- ``meta_req_ready`` and ``free_req_ready`` into their output registers
  (-59.9 and -51.4 ps), as before.
- ``u_host_port.u_request.in_ready`` (-288.0 ps, one endpoint), the request
  queue's ready from its occupancy, and the direct read's ``encode_sel``
  (-254.8 ps) behind the merge buffer's slot copy.
- The command queue's head read and the channel side's current command
  failed on the first placement only. A third placement would tell whether
  the queue change holds them down or the second placement was kind.

Third round: not run
--------------------

- The clock tree, routing and sign-off timing of this RTL, and any placement
  of e239c98.
- Mutants, coverage, gate-level simulation and equivalence. The mutant
  check can now draw faults in the reset copies and the new select copies,
  and whether the bench catches them was not measured.
- A proof of the free-entry loads, the late byte valid and the reset copies.
  They rest on the bench's runs and the four-state check. In the three
  cycles after ``hrst_n`` falls the ``hclk`` logic runs on, so a line read
  that completes then is counted in ``lines_read``, whose value survives
  ``hrst_n``, although its response never leaves the port.

The landed RTL placed
---------------------

Main at 5075ac5, the third round with its last change (e239c98, the byte
valid's own copy of ``fill_merge``), was placed with ``make place
LEVEL=cmp_partition VARIANT=m8 NUM_CORES=7`` (35 minutes)::

    mode full: setup WNS -239.5 ps, TNS -48109.5 ps, hold WNS -0.1 ps
    mode reduced: setup WNS -228.0 ps, TNS -32517.6 ps, hold WNS -0.1 ps
    mode shift: setup WNS 391.0 ps, TNS 0.0 ps, hold WNS 0.1 ps
    mode full: 203533 core cells, 0.0% SLVT

The worst path improves on 806d849's -376.8 ps while the total is worse
than its -35.3 ns, which fits the variance between placements that the
round already saw. The failing endpoints of this placement were not
grouped.

Fourth round placed (not merged)
--------------------------------

A fourth round (the fill word register held inverted so that the scan
flop's QN drives ``mfill_rsp_data``, a registered turn flag between flushes
and reads, and both request slots' merge hits formed ahead of the slot
select; judged at synthesis only until now) was placed on top of the landed
RTL with ``make place LEVEL=cmp_partition VARIANT=p9 NUM_CORES=4``::

    mode full: setup WNS -295.5 ps, TNS -18616.7 ps, hold WNS -0.0 ps
    mode reduced: setup WNS -295.5 ps, TNS -18519.2 ps
    mode shift: setup WNS 391.3 ps, TNS 0.0 ps, hold WNS 6.6 ps
    mode full: 203865 core cells, 0.0% SLVT

against -239.5 ps and -48.1 ns for the landed RTL (``m8``). The total falls
by 61%, but the worst path is again the accept decision, now from
``u_host_port.direct_pending`` to ``req_write`` (-295.5 ps), with 180 ps of
wire buffers between the host port and the merge buffer in it. The round is
not merged: its worst path is no better, and the partition's next layout
run was already under way on the landed RTL.
