Throughput: the write pass of the workload run
==============================================

The workload run reached 2.0 cycles per block in its read pass but not in its
write pass, and the write pass differed by channel (2.000 to 2.598 at full
rate, 2.969 to 3.418 at reduced rate). The figures below come from
``signoff run signoff/hearne_cmp.toml --only lock,design,bench`` and the same
command on ``signoff/cmp_partition.toml``, whose bench runs the partitions in
place. The stall chain was traced in a private copy of the testbench build with
a monitor bound to the top that printed, per partition and cycle, the ready
signals of the write path, the metadata requests and responses, and the state
of each bank's issue stage. The monitor is not part of the repository.

Stall chain
-----------

A host write is answered when ``write_merge`` takes it, so the window counts
every cycle in which ``host_req_ready`` is low. In the slow channels the chain
was:

#. ``host_req_ready`` low, because the capture queue was full behind a request
   that found no free merge entry.
#. All eight merge entries were held by lines queued in ``line_seq``, which
   frees an entry only when the line's command is handed to the channel
   sequencer.
#. ``line_seq`` waited with ``cur_ready`` low: the metadata word of its line
   was not yet known. Lines ran in bursts of four (one word) at one a cycle,
   then waited about 15 cycles for the next word.
#. The next word's read had started late. The host port's hint for the first
   write of the word was dropped whenever an operation occupied the first
   stage of ``meta_client``, which is most cycles in a stream, so the read was
   sent only once the word's first line had a merge entry and reached the
   operation queue. The lookahead of the metadata path was therefore no more
   than the merge buffer, and each word paid a whole lookup.
#. The lookup itself took 5 cycles from the request handshake to the response
   on an idle bank, but 18 to 24 on a loaded one.

The banks were loaded because the channels were not in step. The warm-up reads
miss in the metadata cache, and higher channels reach new sectors first, so
the channels started their write passes about 40 ``hclk`` cycles apart. That
offset is about one sector of a stream, which cancels the rotation of one
sector per channel, and three channels at a time streamed through one sector
of one bank. In such a bank two things halved the rate of lookups:

- A request waited while any request of its set was in the tag-check stage.
  Requests of one sector share a set, so the bank took one lookup every
  second cycle.
- With two hazard entries, many field writes found both entries live and
  forced a drain first (a write waiting for an entry in 45 to 65 of 770
  cycles per bank).

Bank 3 over the write pass, with the hint change in place and the bank
unchanged, in cycles with a request waiting (770 cycles in all)::

    issue 168   set busy 56   set busy + entry credit 28   forced drain + entry credit 31

The fill and writeback traffic on the ``mfill_`` ports (one cycle in a
window), the free list and the channel sequencer's queues did not stall the
write pass. The crossbar passed the banks' back-pressure on, because each
partition's input queue offers only its head, so a field write waiting for a
busy bank holds back the partition's next read to another bank. In the
channels that reached 2.0 the channel sequencer's write slots were the limit,
as they should be.

Fix
---

Three changes, each on its own commit:

- ``meta_client`` keeps a hint that finds its first stage busy in a register
  of its own and offers it on the next free cycle. ``host_port`` hints once per
  word rather than once per line, hints reads as well as writes, and once a
  stream has stepped from one word to the next it names the next word of the
  same sector. That word's sector is already in the bank, so the hint adds no
  fill. A first version that also crossed sectors read one word past the end
  of every stream, and the one fill this caused (sector 27, channel 3) cost
  channel 3's read pass 4 cycles.
- ``meta_bank`` blocks a request behind the tag check only when the check
  holds the same word, whose hazard entry is written there. The interface
  document's bank order rules now say what happens to a request of the same
  set compared in the cycle of a miss.
- ``HAZARD_ENTRIES`` is 4, the planned value, instead of 2.

Results
-------

Per channel, ``hclk`` cycles per 64-byte block over 256 blocks:

.. list-table::
   :header-rows: 1

   * - channel
     - full rate, write, before
     - full rate, write, after
     - full rate, read, after
     - reduced rate, write, before
     - reduced rate, write, after
     - reduced rate, read, after
   * - 0
     - 2.000
     - 2.000
     - 2.000
     - 3.242
     - 2.984
     - 2.996
   * - 1
     - 2.598
     - 2.000
     - 2.000
     - 3.234
     - 2.996
     - 2.996
   * - 2
     - 2.496
     - 2.000
     - 2.000
     - 3.379
     - 2.996
     - 2.996
   * - 3
     - 2.523
     - 2.000
     - 2.000
     - 3.418
     - 2.953
     - 2.992
   * - 4
     - 2.387
     - 2.000
     - 2.000
     - 3.336
     - 2.969
     - 2.992
   * - 5
     - 2.176
     - 2.000
     - 2.000
     - 3.254
     - 2.973
     - 2.996
   * - 6
     - 2.238
     - 2.000
     - 2.000
     - 3.023
     - 2.965
     - 2.992
   * - 7
     - 2.035
     - 2.000
     - 2.000
     - 2.969
     - 2.953
     - 2.996

Before the fix the read pass gave 2.000 to 2.008 at full rate and 2.992 to
2.996 at reduced rate. The figures are ``FIGURE full_rate_cycles_per_block``
2.598 before and 2.000 after, and ``FIGURE reduced_rate_cycles_per_block``
3.418 before and 2.996 after. The random run's tag-changing writes went from
4.363 to 4.215. Every run of the bench passes at both levels (29 of 29 items
at the top, 15 of 15 at the partition).

Each change was also left out in turn, in the private build, with the
workload and reduced runs only. Variant A is the fix with an earlier hint
(writes only, no next-word hint), and the rows below it change one thing in A:

.. list-table::
   :header-rows: 1

   * - variant
     - full rate
     - reduced rate
   * - the fix as committed
     - 2.000
     - 2.996
   * - A
     - 2.000
     - 3.012 (channel 1)
   * - A with the old hint logic of ``host_port`` and ``meta_client``
     - 2.078
     - 3.059
   * - A with the set rule in the bank
     - 2.391
     - 3.422
   * - A with ``HAZARD_ENTRIES`` 2
     - 2.070
     - 3.012
   * - A with the next-word hint for writes
     - 2.004 (read pass, channel 4)
     - 3.000
   * - the fix with the next-word hint across sectors
     - 2.016 (read pass, channel 3)
     - 3.000

Reads gain from the hint too. Their lookups started only from the operation
queue, about 10 cycles ahead, and a bank delay of a few cycles cost the read
pass one or two cycles.

The same-word rule is needed for correctness and not only for speed. With
the check-stage block removed altogether, the workload run fails (64 errors,
for example channel 0 reads line 20 as zero), which fits a second field write to a
word that cannot see the entry of the first and writes the word's old fields
back over it (the failure was not traced further). The directed and random runs pass with that fault, so the workload
run is the test that holds the rule.

With the fix the lookup latency from the request handshake to the response is
5 to 23 cycles in the workload run. Channels 0 to 4 still see 10 to 20 cycles
of ``host_req_ready`` low inside the full-rate window, which the buffers behind
the port absorb. The margin is therefore small, and a workload whose channels
bunch more tightly on one bank can miss 2.0 again: three streams in one sector
ask a bank for about 9 accesses in 8 cycles.

Storage
-------

No buffer was made smaller. Two single reductions were tried in the private
build, workload and reduced runs only, and both lose throughput, so neither
was committed:

.. list-table::
   :header-rows: 1

   * - change
     - full rate
     - reduced rate
   * - ``write_merge`` at 6 entries instead of 8
     - 2.145 (write pass, every channel 2.105 to 2.145)
     - 3.027
   * - ``chan_seq`` read FIFO and read credit at 16 beats instead of 24
     - 2.496 (read pass, every channel)
     - 3.559 (read pass)

The partition's large buffers, as the RTL has them:

.. list-table::
   :header-rows: 1

   * - unit
     - store
     - flops
     - what sets its size
   * - ``write_merge``
     - 8 entries of 512 data bits, 64 valid bits and a line index
     - about 5,000
     - entries are freed only when ``line_seq`` hands the line's command on,
       so they bound the metadata lookahead of a write stream
   * - ``read_buffer``
     - 8 slots of 512 bits: 6 landing, 2 kept
     - 4,096
     - landing slots are reserved at the decoder's input and freed at the
       response, across the decoder's 9 cycles
   * - ``read_return``
     - 16 raw entries of 256 bits
     - 4,096
     - reserved when the read command is issued, so read beats never back up
       into the crossing FIFO and a metadata fill never waits behind them
   * - ``chan_seq``
     - read FIFO of 24 beats of 128 bits
     - 3,072
     - read credit from descriptor push to beat return
   * - ``chan_seq``
     - 24 write beat slots of 128 bits
     - 3,072
     - held until the write completes, for the reissue after ``ch_rst_n``
       (16 before the merged design below)

Against the plan, ``read_buffer`` keeps the two lines that the plan names and
six more for the decoder's latency, and the read data of one line is held in
both the crossing FIFO and the raw store for the same round trip. Merging those
two stores, or reserving landing slots at the decoder's output, would save
several thousand flops but changes the flow control of the read path and was
not attempted.

The partition synthesizes to 194,214 cells, 33,333 flops and 25,194 um2 with
the fix (``make synth LEVEL=cmp_partition``). The second synthesis recorded
206,891 cells and 33,247 flops on an older working tree. This fix adds about
100 flops, and the rest of the difference was not looked into.

Not done
--------

- No storage change was made. The raw store, the read buffer's landing
  slots and the write beat slots were not tried smaller, and the two tried
  above ran only the workload and reduced runs.
- The Murphi pipeline model was not run again. It models the bank with the
  follower of a miss squashed and replayed, not with the RTL's same-word rule,
  so a run would not check this change. The directed bench cases of design
  review R5 (a field write to sector 0 against a lookup of sector 512 at every
  offset) pass.
- The models check two hazard entries only. Four are checked by the bench
  alone.
- The top's size at four hazard entries was not synthesized again. Trial
  synthesis gave 45,607 cells at 4 against 38,077 at 2.

Merged with the port registers
------------------------------

With the port registers of the partition (the record of that change) merged
in, the hint takes its line from the host port's pin register instead of a
capture register of its own. Both record the request on the edge of its
handshake, so the hint is not later. The merged RTL missed both goals by a
few cycles, in different channels:

.. code-block:: text

   channel 4 write pass: 256 blocks in 513 cycles, 2.004 cycles per block
   channel 1 write pass: 256 blocks in 770 cycles, 3.008 cycles per block

Two added cycles of the port work cost this:

- ``line_seq`` holds a write command for one cycle after its operation loads,
  until ``entry_held`` has the entry's line (``data_fresh``). A write operation
  then takes two cycles, exactly the full-rate rate, so the sequencer could no
  longer catch up after a wait for metadata.
- The write completion is formed from registered copies of the channel's
  write port, one channel cycle after the last beat is taken. The write beat
  slots are held until it returns, and a trace of channel 1 at reduced rate
  showed all 8 pairs held for 10 cycles with ``lc_cmd_ready`` low, after which
  the channel side ran out of commands for 3 channel cycles. At full rate
  channel 4 also reached 8 of 8 pairs.

Fixes, each on its own commit:

- ``write_merge`` has a second read port for the payload half of the entry
  at the head of the operation queue, selected by a register in ``line_seq``.
  ``line_seq`` registers that half as well (``head_held``), and a
  compressible write takes it in the first cycle of its operation. Full-line
  writes (fallback blocks) still wait for ``data_fresh``.
- ``chan_cmd_queue`` has 24 write beat slots (12 pairs, one per command
  entry) instead of 16, so the slots no longer run out before the entries.

Figures from the sign-off bench unless marked as a quick run:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - full rate
     - reduced rate
     - random writes
   * - b5cd22b
     - merge
     - 2.004
     - 3.008
     - 4.086
   * - 54d7d5f
     - host reset drops the channel spare (record of the port registers)
     - 2.004
     - 3.008
     - 4.086
   * - c97fbb2
     - payload of the head entry
     - 2.000
     - 3.004
     - 3.996
   * - 5f524bc
     - 24 write beat slots
     - 2.000
     - 2.996
     - 4.285

At 5f524bc the write pass gives 2.000 in every channel at full rate and 2.938
in the worst channel at reduced rate, so the reduced-rate figure is now the
read pass (2.996). The bench passes 29 of 29 items at the top and 15 of 15 at
the partition. The partition bench of c97fbb2 was not run, since the next
commit landed before it started.

Variants tried in quick runs (workload and reduced runs only):

.. list-table::
   :header-rows: 1

   * - variant
     - full rate
     - reduced rate
   * - command data straight from the merge buffer, no ``entry_held``
     - 2.000
     - 3.004
   * - the same, with the write completion taken at the handshake
     - 2.012
     - 2.996
   * - payload of the head entry, a write retired in the cycle its completion
       arrives
     - 2.012
     - 3.000
   * - payload of the head entry, 32 write beat slots
     - 2.000
     - 2.996 (write pass 2.938)

The two rows with the completion returned sooner show how chaotic the
full-rate margin is: channel 4 loses 3 cycles waiting for metadata when the
slots come back earlier. The first two rows drop a port register or put
logic behind ``chan_wr_ready`` and were only used to find the cost.
Thirty-two slots gave nothing over 24, because the 12 command entries bound
the writes in flight.

Not run on the merged design: the random figure rose from 3.996 to 4.285
with the deeper slots and was not traced. It is a limit that the
specification states, not a goal. Timing of the second read port of
``write_merge`` and of the 24-way slot select is not measured. The
partition synthesizes to 205,856 cells, 26,966 um2 and 36,085 flop lines in
the netlist at 5f524bc (``make synth LEVEL=cmp_partition NUM_CORES=3``),
against 198,612 cells and 34,641 flop lines with the port registers alone.
The added flops are mainly the 8 write beat slots (1,024) and ``head_held``
(256).

