Throughput at a DRAM read latency
=================================

The workload and reduced runs had measured 2.000 and 2.996 cycles per
block with the PHY model returning the first read beat 8 channel cycles
after the command handshake, which is below the access time of a DRAM
behind its PHY. The host side of a channel then kept at most 24 read
beats (12 line reads) in flight, so a read stream slowed with the latency.
The interface document now states 32 channel clock cycles at either rate
(32 ns at full rate, 48 ns at reduced rate), and both runs use it
(``STREAM_LATENCY`` in the testbench).

Sizing
------

A read stream keeps one line in flight for every 2 cycles (3 at reduced
rate) of its round trip. Each limit was raised in turn, measured with all
eight channels streaming as in the workload run (759856f):

- ``chan_seq``: 32 command entries (was 12) and 64 read beats of credit and
  read FIFO (was 24), with the channel side's read queue at twice the
  entries;
- ``read_return``: 32 store entries of two beats (was 16), since a read
  reserves its entry at issue; with only ``chan_seq`` raised the read pass
  stalled at 2.996 (full) and 4.281 (reduced);
- ``host_port``: order queue of 128 requests (was 64); with 64 the read
  pass stalled at 2.098;
- write beat pairs freed as completions return, not as entries retire;
  otherwise a metadata fill read between writes held all 12 pairs for its
  round trip and the write pass fell to 2.102.

Read pass, worst channel, cycles per block (local builds of the bench with
the latency changed, sign-off's Verilator command):

==========  ==================  ==================
latency     full, before/after  reduced, before/after
==========  ==================  ==================
8           2.000 / 2.000       2.996 / --
24          3.203 / 2.000       4.543 / 2.996
32          3.887 / 2.000       5.570 / 2.996
40          4.574 / 2.000       6.609 / 2.996
48          5.262 / 2.082       7.629 / 3.125
==========  ==================  ==================

Reads hold 2.0 and 3.0 up to a latency of 40. At 48 the read store binds,
and the PHY model also caps itself at 48 outstanding beats.

The partition's synthesis grew from 211,722 cells (27,656 um2) to 275,062
cells (35,903 um2), nearly all of it flop storage: 40 more 128-bit read
FIFO beats and 16 more 256-bit store entries with their read multiplexers,
and the larger write-after-read mask. The outline grew from 40 to 50 row
steps to keep the same utilization (partition run s15).

The full-rate write pass
------------------------

At latency 32 the workload run fails on its write pass, 2.008 cycles per
block (channels 1 and 5 take 514 cycles for 256 blocks), while the reduced
run passes (2.945 writing, 2.996 reading). Both levels' benches show the
same single failure, which stands in ``signoff/pending``::

    ERROR 2626200 bench: a streaming channel took more than 2.0 cycles per block
    BENCH FAIL: 1 errors in run workload

From a trace of channel 1: the host port sends a lookahead hint for the
next metadata word only while the captured word is not the last of its
sector, so the first word of every sector is looked up only when its
first request is captured, about 11 cycles before ``line_seq`` needs it.
The uncontended path takes about 10. For line 160 (word 44, bank 3) the
read waited in the crossbar's input queue behind the channel's own field
writes of words 40 and 41 to bank 2, which was serving four other
channels in one sector and draining for hazard-entry credit, and then
behind three channels at bank 3: ``line_seq`` waited 9 cycles and the
host lost 2 response cycles. Channel 5 lost its cycles the same way on
line 128. How many channels meet in one sector depends on their start
offsets, so the write pass moves with the latency:

==========  ==========  ==========
latency     write pass  read pass
==========  ==========  ==========
24          2.012       2.000
28          2.020       2.000
32          2.008       2.000
36          2.000       2.000
40          2.000       2.000
48          2.020       2.082
==========  ==========  ==========

Three changes were tried on local builds and not kept:

- a hint that crosses into the next sector removed the stall, but fetches
  a sector the stream may never use; at 32 the write pass read 2.043 and
  a fill past channel 7's last line cost channel 3's read pass 2.016, and
  the reduced read pass failed (3.004 to 3.008);
- letting the crossbar offer its second queue slot to another bank only
  moved the alignment, and was worse at every latency below 48 (2.129 at
  32);
- holding a same-word lookup only behind a write in the bank's check stage
  passed at 32 but not at 24 or 28, was worse at 48, raised the random run
  from 4.102 to 4.203, and would relax the bank conflict rule of design
  review S6, which the protocol models do not cover.

A cure needs the first word of a sector looked up earlier without a fill,
or lookups that pass field writes to other banks; either changes the bank
protocol or the top's area, and neither has been tried.

Not run: sign-off's mutant, gate-level and coverage checks on the trial
changes, and the protocol models.
