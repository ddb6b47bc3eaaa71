Mutants
=======

The sign-off mutant check simulates the top-level testbench on the RTL as
Yosys reads it, written back as Verilog and built with Verilator. Every run
must pass there with no mutant on before any mutant is drawn. The runs below
used ``signoff run signoff/hearne_cmp.toml --only lock,design,bench,mutants``
(Yosys 0.69, Verilator 5.046).

Cause
-----

The baseline failed in ``+test=directed``. The final reads of lines 264
(host 4) and 312 (host 7) returned zeros::

    ERROR 23654200 host 4: read 328 addr 0000004200 line 264 half 0: got 0000...0000 expected 3071769830716f91...
    ERROR 23655200 host 7: read 329 addr 0000004e20 line 312 half 1: got 0000...0000 expected 3bd0b70e3bd0b79e...
    BENCH FAIL: 4 errors in run directed

Both lines have their tags in word 2 of a metadata sector that the dirty
eviction cases of the same run write back and fill again. The channel command
queue assembles a writeback with a variable-offset write,
``writeback_data[64*writeback_words +: 64] <= head_data``. Yosys turns it into
a shift whose data operand is a part-select with a negative start, and writes
that as ``din[$signed(offset) +: 192]``. Icarus reads this form as the standard
requires (the bits below 0 read as x), but Verilator ignores the negative start
and takes the select from bit 0, so words 1 and 2 of every writeback were
written as zero. This is the known Verilator fault "Partly out of range
part-select gives wrong runtime result" in its issue tracker. A small module
with a variable-offset write into a vector, and one into an array element,
gave mismatches against the RTL in Verilator and none in Icarus on the same
Yosys output. The fault in ``meta_client`` that was fixed earlier has the same
cause.

Fix
---

The writeback now writes one constant 64-bit slice per word, selected by
``writeback_words``, which gives the same registers and the same timing. We
searched ``rtl/`` for further variable-offset writes. Every other indexed
part-select on the left of an assignment uses a loop index only, and the
Yosys output holds no other part-select whose start can be negative. The bench passes
on the RTL at both levels (``signoff/hearne_cmp.toml`` and
``signoff/cmp_partition.toml``, ``--only lock,design,bench``).

Survivors and the tests that answer them
----------------------------------------

With the baseline passing, the first draw caught 24 of 30 mutants over all
modules and 13 of 20 in control logic. Four tests were added or sharpened.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test
   * - 20
     - ``ev_line_read`` of partition 3 set in reset, so ``lines_read`` counts
       every cycle of ``hrst_n``
     - the workload run reads ``lines_read`` of every partition, which must be
       nonzero and at most the 400 line reads of the stream
   * - 23
     - ``free_overflow`` set by reset
     - the directed run checks that ``free_overflow`` is clear, since no push
       overflows the list
   * - 95
     - the channel idle count of partition 4 starts at 1024 after
       ``ch_rst_n``, so the gate closes at once
     - the wake run sets ``idle_threshold`` 1024 in partition 4, resets its
       channel alone and reads both gates open 100 cycles later, then closed
       under a threshold of 16
   * - 101
     - entry 8 of the read queue of partition 0 is not marked old by
       ``hrst_n``
     - the resets run places ``hrst_n`` right behind the first, ninth and
       sixteenth read after a channel reset, with a PHY latency of 40 cycles,
       so the beats return after ``hrst_n`` is released, and then waits for
       two reads of channel 0

Before the check of mutant 95 could go in, the wake run was found to fail from
a random start (``+verilator+rand+reset+1`` and ``+2``): its fills for bank 1
read sectors up to 633, beyond the 16 sectors that it cleared, and such sectors
read undefined data after ``hrst_n``. The run now clears 80 sectors per bank
and waits for ``clear_done`` before traffic starts.

.. list-table::
   :header-rows: 1

   * - run
     - baseline
     - all modules
     - control logic
   * - before the fix
     - ``+test=directed`` fails
     - not drawn
     - not drawn
   * - RTL fixed
     - passes
     - 24 of 30 (80%)
     - 13 of 20 (65%)
   * - tests added
     - passes
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)

The bench's simulation time rose from 20.8 s to 25.3 s for all eight runs
(``rtl_simulation_s`` in the partition's bench check).

Survivors that remain
---------------------

- 2, ``encode_sel`` of ``write_merge`` in partition 5 loses its reset. The
  register is loaded in every cycle from signals that are reset, so it differs
  only in the first cycle of ``hrst_n``.
- 11, ``refs`` of ``meta_client`` in partition 1 is held at zero. Field writes
  are then sent while lines of the word are still in use. The host view is
  unchanged and the ``meta_`` ports are inside the top, so no run sees it.
- 22, bit 5 of the spare register of the free-list request in partition 1 is
  stuck. The spare register holds a request only while ``free_req_ready`` is
  low as the next one arrives, and a released pointer with bit 5 set must pass
  through it in that cycle.
- 24, the scan bypass of one reset synchronizer in partition 3 is lost. It
  shows only with ``scan_mode`` at 1, which the functional bench never sets.
  The scan shift simulation is the test for it, and it has not been run.
- 97, ``order_busy`` of ``host_port`` in partition 7 is stuck at 1. Reads are
  no longer answered from the merge buffer but wait for the line's write-out
  and are fetched, with the same data. Only latency changes, and the interface
  states none for these reads.
- 100, the ring copy of ``free_count`` follows the snapshot in every ring cycle
  rather than at the end of the handshake. The values are the same, a few
  cycles earlier, which the interface allows.
- 102, a field write in partition 1 is sent only when its entry is forced out.
  The host view is unchanged, for the same reason as mutant 11.
- 105, the rate state machine of partition 2 enters its drain state every
  other cycle with no change requested, which stops command issue in those
  cycles. No run issues commands fast enough for this to show, and it would
  show only as throughput.
- 107, the busy flag of ``line_seq`` in partition 7 ignores the free-list
  request stage, so the root gate could close while a request waits. This
  needs ``free_req_ready`` low for the whole idle threshold.

What was not checked
--------------------

The equivalence proof and the analysis of differences that no output uses did
not finish in either mutant run (Yosys was stopped by the out-of-memory
handler, exit -9). Some survivors above, 2 and 100 among them, may be
equivalent and would then be replaced by other draws. Gate-level simulation,
which may show the same Verilator fault on a netlist, has not been run.

On the merged design
--------------------

The figures above come from the branch on which the bench was sharpened. On
the merged RTL (port registers, throughput and timing fixes), the CI step
`signoff run signoff/hearne_cmp.toml --only lock,design,bench,mutants` drew a
different set and caught 27 of 30 over all modules and 14 of 20 in control
logic, exactly at the bar. Its six control survivors are the host port's
order-busy flag, two faults in the metadata hint's word registers, the
metadata client's write-ready condition, a ring counter snapshot enable and
the channel's rate-change state.

Survivors of the partition's check on the frozen RTL
----------------------------------------------------

The partition's own mutant check draws in ``u_part0`` and simulates the same
top-level bench. On the RTL of 36355a6 (signoff 1.6d,
``signoff run signoff/cmp_partition.toml``) it caught 25 of 30 mutants over
all modules, one short of the bar, and 16 of 20 in control logic. The numbers
below are those of that draw, not of the top's.

We did not run the mutant check again, since it takes over an hour and 36 GB
in one process. Each survivor was applied by hand to a copy of the RTL under
``build/``, in ``u_part0`` alone (the modules on its path copied under new
names), and the bench was built on that copy with the sign-off's Verilator
options. The run that should catch it was then run on the copy and on the
unchanged RTL, where it passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - behaviour it breaks
     - new check
     - result on the copy
   * - 9
     - in lane 0 of the decoder's base-delta adders, the group propagate of
       bits 31 and 30 ignores bit 30 (``enc_adder``)
     - the carry out of the low half of a 64-bit word, which the decoder adds
       to the high half, is 1 when the low half carries into bit 30 but not
       out of bit 31 (base ``0x...BFFFFFxx`` plus a positive delta)
     - the directed run writes, in every channel, eight base-delta lines of
       64-bit words that carry or borrow across bits 30, 31 and 32 of the low
       half in word 4, and reads them back from DRAM
     - ``+test=directed`` fails: ``host 0: read 269 ... line 704 half 1: got
       ...5a5a0005c0000008 expected ...5a5a0004c0000008``
   * - 24
     - the test-mode bypass of ``ring_rst_n`` into the channel domain is
       inverted
     - in test mode the channel domain sees the ring reset while
       ``ring_rst_n`` is 1, so its root gate never closes
     - the idle run ends in test mode (``scan_mode`` 1, every domain on
       ``scan_clk``), where both root gates of every partition must close
       with no traffic
     - ``+test=idle`` fails: ``root gates in test mode with no traffic: hop 1
       register 1 reads 00000004, expected 0000000c``
   * - 93
     - the test-mode bypass of ``ch_rst_n`` into the ring domain is lost
     - in test mode the ring side never sees a channel reset, so ``rate_sel``
       keeps a reduced rate and the port changes rate again after the reset
     - in test mode the run moves every port to reduced rate, resets each
       channel alone, and reads ``rate_sel`` 0 and status 0
     - ``+test=idle`` fails: ``rate_sel after a channel reset in test mode:
       hop 1 register 0 reads 00000001, expected 00000000``
   * - 98
     - the release pointer of the write-beat pairs in ``chan_cmd_queue``
       moves in every cycle that retires no write
     - the room check counts pairs still held by queued writes as free, so a
       new write overwrites their beats once more than 12 pairs are asked for
     - the directed run queues five fallback moves per channel (three pairs
       each) while every PHY holds ``cmd_ready`` and ``wr_ready`` low for
       400 cycles, then reads the lines back and compares DRAM
     - ``+test=directed`` fails: ``host 0: read 295 ... line 800 half 0: got
       f6b0d6c5... expected c6c51e4a...`` and ``phy 0: fallback block
       00001041 of line 800 holds ...``; the workload and reduced runs fail
       the throughput check below at 2.516 and 3.410 cycles per block

The hold takes 48 pointers more than the run had pushed, so the pause pushes
them first. The metadata of the held lines is read before the hold, because a
fill would wait for the held PHYs and no move would queue.

Two survivors change no output:

- 15 holds bit 1 of the done FIFO's read pointer at 0 on its way to the write
  side. That copy feeds only the FIFO's ``write_ready``, which falls only when
  the computed fill is 16. The lost bit moves the decoded pointer by 1 or 3,
  so the fill reaches 16 only with 13 or more tokens waiting. The command
  queue has at most 12 writes outstanding, each with one token, and a freed
  entry needs several channel cycles to complete another write, longer than
  the pointer's synchronizer.
- 28 drops ``rate_changing`` from ``rate_pending``. Both uses of
  ``rate_pending`` are ORed with the channel sequencer's busy flag, which is
  registered from the same two terms and is 1 whenever ``rate_changing`` is.
  The channel gate is open in every such cycle, so that flag is never stale,
  and the two hclk copies pass synchronizers of equal length.

Three are left, since they change only timing that the interface does not
bound:

- 10 sends a hint for every request of a word, not only the first. The
  redundant hints hit in ``meta_client``, and the one that replaces the
  lookahead of the second step in a sector leaves that word's read to its
  operation. The workload keeps 2.000 cycles per block and the random run
  goes from 4.105 to 4.035.
- 105 marks every stream as sequential after its first request, so a second
  request to a word also hints the next one. The workload keeps 2.000 and the
  random figure rises to 4.223, which no limit covers, since the stated limit
  of about 3 is already missed.
- 94 lets the slow side of the clock mux turn on before the fast side is
  off. Each enable changes on the falling edge of its own clock, and at the
  stated rates the fast side is off at most 0.25 ns after the slow side is
  on, inside the slow clock's low phase. The mux output is the same clock,
  and the switch only ends up to 2.5 ns earlier. The mux's pulse assertion
  does not fire on the copy in the switch run either.

We also made the workload and reduced runs fail above 2 and 3 cycles per
block, the interface's throughput. A copy whose host port sends no hint fails
it at 2.121 and mutant 98 at 2.516, but none of the three survivors above
moves the workload's figure.

The bench's channel clocks keep a fixed phase against each other (three fast
periods equal two slow ones, 2.994 ns), so the 200 switches of the switch run
start from only three phase offsets between the two clocks. Mutant 94 would
need drifting clocks and a view of the mux output to be seen at all.

.. list-table::
   :header-rows: 1

   * - draw
     - check on 36355a6
     - caught on the hand-made copies since
   * - all modules
     - 25 of 30 (83.3%, bar 26)
     - 27 of 30 (9 and 24 added), 15 and 28 equivalent, 10 left
   * - control logic
     - 16 of 20 (bar 14)
     - 18 of 20 (93 and 98 added), 94 and 105 left

With the final bench, the copies of 9, 24, 93 and 98 fail as listed, and
those of 10, 15, 28, 94 and 105 pass all eight runs. The right-hand column is
what the check should find with the same draw. It
has not been run, and a proof that 15 or 28 is equivalent would replace them
with new draws.

The bench stays within its time. ``signoff run signoff/cmp_partition.toml
--only lock,design,bench`` passes, with these simulation times (wall clock,
one thread each, on a loaded machine):

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``+test=workload``
     - 1.13
     - 0.92
   * - ``+test=reduced``
     - 1.29
     - 1.01
   * - ``+test=random``
     - 3.46
     - 2.61
   * - ``+test=directed``
     - 2.34
     - 2.86
   * - ``+test=wake``
     - 1.83
     - 1.80
   * - ``+test=resets``
     - 9.80
     - 8.84
   * - ``+test=switch``
     - 6.80
     - 6.45
   * - ``+test=idle``
     - 0.20
     - 0.38
   * - all (``rtl_simulation_s``)
     - 26.8
     - 24.8

The directed run grew by 65 requests per channel and the idle run by its
test-mode part, about 9 us of simulated time. The other runs only moved with
the machine's load. Not run: the mutant check, coverage and gate-level
simulation.

The partition's check with the new checks
-----------------------------------------

The partition's second whole sign-off run (on run r2's two-iteration route,
RTL of 36355a6, bench of 6a8c36f) drew the same mutants and caught 28 of 30
over all modules and 18 of 20 in control logic, so the check now meets both
bars. The directed run catches 9, the idle run's test-mode part catches 24
and 93, and the workload run catches 98, and also 10, now that it fails above
2 cycles per block. Two mutants were proved to change no output and were
replaced (17, a ring address enable, and 103, a reset value of the metadata
client's reference counts).

The four survivors, as the check reports them:

- 15: ``u_chan_seq.u_done_fifo.read_gray[1]`` stuck at 0 in the reset branch
  of a Gray pointer synchronizer stage (``sync_2ff``).
- 28: ``u_chan_seq.u_phy_side.rate_changing`` stuck at 0 in the rate-pending
  term of the clock control.
- 94: ``!fast_on`` stuck at 1 in the slow-request term of the glitch-free
  mux.
- 105: the host port's ``stream`` register loaded with 1 whenever
  ``capture_valid`` is set.

They were not analysed further in this run and have no new test yet.

The pending row of the partition's mutant check was removed.

After the RTL changes for placed timing
---------------------------------------

``signoff run signoff/hearne_cmp.toml --only lock,design,bench,mutants -j 2``
on the RTL with the changes of both levels for placed timing (runs: partition
RTL timing, top RTL timing) passed: 26 of 30 over all modules, exactly at the
bar, and 16 of 20 in control logic. It took 4,620 s, most of it in two Yosys
processes of the equivalence proof and the unused-difference analysis, which
ran under swap and had not finished after 60 minutes, so no survivor was
tried for equivalence. The survivors over all modules are a reset of the
merge entries' encoder select (2), a reset value of the metadata client's
reference counts (11), the read buffer's older-valid flag (19) and the
scan-mode bypass of a channel reset synchronizer (24). In control logic they
are a bit of the channel idle counter's reset value (96), the ring
registers' snapshot end (103), the metadata client's write-ready condition
(105) and the channel's rate-change condition (109). The partition's own
mutant check was not run on the changed RTL.

After the third and second rounds of RTL changes
------------------------------------------------

The mutant check first failed to start on the merged RTL: the design lists
did not name the new ``reset_fanout.sv``, so the check's Yosys read stopped
at the unknown module, while the bench passed because Verilator found the
file on its search path. Both lists now name it.

We then ran the check at a quarter of the tools' usual time-outs
(``patience = 0.25`` in a scratch configuration, ``-j 2``) beside the
partition's detailed route, and stopped its two proof processes after
15 minutes when swap ran low, so that no survivor was tried for
equivalence and the verdict rests on simulation alone. It passed: 26 of 30
over all modules (at the bar) and 16 of 20 in control logic, in 1,572 s.
The survivors are the merge entries' encoder select reset (2), a reset
value of the metadata client's reference counts (11), the read buffer's
older-valid flag (19) and the scan-mode term of a reset synchronizer's
clear (23) over all modules, and a bit of the channel idle counter's reset
value (95), the bank's write-back read term of the data SRAM enable (101),
the ring registers' snapshot end (103) and the metadata client's
write-ready condition (106) in control logic. None has a better test yet.
Since a proof can only replace a survivor, CI's run at patience 1 cannot
catch fewer.

Survivors of the partition's check on the present RTL
-----------------------------------------------------

The partition's check on the synthesis of partition run m8 (the present RTL)
passed with 28 of 30 mutants over all modules and 16 of 20 in control logic.
Six survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
   * - 14
     - all
     - bit 1 of the done FIFO's read pointer stuck at 0 on its way to the
       write side (``sync_2ff``, first stage)
   * - 30
     - all
     - ``rate_changing`` dropped from ``rate_pending``
       (``cmp_partition``)
   * - 93
     - control
     - ``cur_valid`` dropped from the busy flag of ``line_seq``
   * - 94
     - control
     - the slow side of the clock mux requests its enable without waiting
       for the fast side's to fall
   * - 101
     - control
     - merge entry 5 reports half 0 as wholly valid whenever it holds the
       line (``hit_low_full``)
   * - 106
     - control
     - the host port's ``stream`` flag set by every captured request

We did not run the mutant check again. Each survivor was simulated on the
check's own mutated netlist, built with the bench as the check builds it
(Verilator 5.046, the same options) and run with the check's mutant
selection and seeds, on all eight runs of the final bench. The unmutated
netlist passes all eight. Mutants 94 and 101 were also applied by hand to
scratch copies of the RTL, built with the bench the same way.

101 is caught
~~~~~~~~~~~~~

A read of a half that an open merge entry holds only in part must not be
answered from the entry (design review R4). The directed run had the case
for half 1 after a full write of half 0, and for partial writes to lines
that had never been written, where the bytes the entry lacks read as zero
either way. Two things kept mutant 101 hidden. An entry answers a read only
when no earlier response is owed, and the earlier cases always had one in
flight. The mutant also sits in one entry of eight, and a quiet partition
always opens entry 0.

The directed run now ends with eight rounds, one for each entry ``k``. Every
channel first writes eight compressible lines in full. Each round starts
from quiet ports, takes entries 0 to ``k - 1`` with half writes of zeros
to other lines, writes half 1 of line ``k`` in full (in rounds 6 and 7, part
of half 0 instead), and reads half 0 of the line six cycles later. The old
bytes of half 0 must come back.

.. list-table::
   :header-rows: 1

   * - bench on
     - ``+test=directed``
   * - the check's netlist, no mutant
     - passes
   * - the check's netlist, mutant 101
     - fails: ``host 0: read 737 addr 0000003540 line 213 half 0: got
       0000...0000 expected afe27c1bafe27c03...``, the same in every channel
   * - RTL with entry 5's half-0 flag forced in ``hit_low_full``
     - fails with the same eight errors
   * - RTL
     - passes

The other seven runs pass on mutant 101.

94 is caught in RTL simulation only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the slow side's request free of the fast enable, the slow enable can
rise while the fast one is still on. The select changes on a fast edge, the
fast enable falls 2.5 fast periods later, and the slow enable rises on the
falling edge after the second slow edge that sees the select, so the two
overlap when the first of those edges comes less than about 0.25 ns after
the select. In that window the fast clock is in its last high phase and the
slow clock is low, so the mux output still carries whole phases, no pulse
is shorter than 450 ps, and only the switch ends sooner, which the
interface does not bound.

The bench's clocks kept a fixed phase, three fast periods to two slow ones,
so the switches started from only three offsets, and the nearest slow edge
came 0.274 ns after the select. The switch run now shortens the slow
clock's low phase by 1 ps (period 1.496 ns), so the phase drifts through
every offset about ten times in the run. The other runs keep 1.497 ns.

The enables are inside the partition, where the bench may not look, so the
check is an assertion in ``clock_mux`` next to its pulse check: once the
slow side has been reset, the two enables are never on together.

.. list-table::
   :header-rows: 1

   * - bench on
     - ``+test=switch``
   * - RTL
     - passes, the pulse check and the new assertion hold over every offset
   * - RTL with mutant 94 by hand, fixed phases
     - passes, no overlap
   * - RTL with mutant 94 by hand, drifting phase
     - fails at 248 ns in ``u_part0``: ``clock_mux: both clock enables on``
       (Verilator stops at the first failed assertion); a copy that only
       counted the overlaps found them in all eight partitions, with no
       short pulse
   * - the check's netlist, mutant 94
     - passes, since the check reads the RTL without assertions

The mutant check will therefore still count 94 as a survivor. The resets run
from a random start, the idle run's test mode and the workload run hold the
new assertion on the RTL too.

Survivors that no run can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 14 is the same fault as survivor 15 of the frozen RTL's draw. The lost
  bit moves the write side's copy of the read pointer by 1 or 3, which
  changes ``write_ready`` only when 13 or more tokens wait. The command
  queue has 12 entries, and each write holds its entry until its token has
  been read in ``hclk``. A freed entry's next write crosses the descriptor
  FIFO and leaves the port before its token is pushed, which takes longer
  than the read pointer's synchronizer, so the write side never sees more
  than 12.
- 30 is survivor 28 of the frozen RTL's draw. The channel side's ``busy`` is
  registered from both terms of ``rate_pending``, on the clock and reset of
  ``rate_changing``, so it is 1 whenever ``rate_changing`` is, and the
  channel gate's activity is unchanged. The gate then stays open through a
  rate change, so ``busy`` and the registered copy of ``rate_pending`` carry
  the term alike, and they reach ``hclk`` through synchronizers of equal
  length.
- 93 changes the busy flag only while an operation is current and nothing
  else is busy. A current write holds its merge entry closed until the
  cycle in which it completes, and a current read holds its descriptor in
  the host port until the response leaves, so either unit is busy whenever
  ``cur_valid`` is 1. We also ran the workload, random, directed and resets
  runs on the mutated netlist with every ``idle_threshold`` set to 1, so
  that the gates close after one idle cycle. The mutant and the unmutated
  netlist gave the same results.
- 106 sends a second hint for the next word of the same sector, which
  brings in no sector of its own. On the mutated netlist the workload keeps
  2.000 and the reduced run 2.996 cycles per block, and the random run's
  tag-changing writes rise from 4.102 to 4.328. No limit covers that
  figure, since the stated limit of about 3 is already missed, and the
  ``meta_`` ports are inside the top.

Bench time
~~~~~~~~~~

``signoff run signoff/cmp_partition.toml --only lock,design,bench -j 3``
passes. Simulation times, wall clock, one thread each, on a loaded machine
(before: the bench's old cases and fixed clock phases, with the new
assertion already in the mux):

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``+test=workload``
     - 0.81
     - 0.84
   * - ``+test=reduced``
     - 1.05
     - 1.34
   * - ``+test=random``
     - 2.85
     - 2.91
   * - ``+test=directed``
     - 2.77
     - 3.28
   * - ``+test=wake``
     - 2.01
     - 1.83
   * - ``+test=resets``
     - 8.73
     - 8.98
   * - ``+test=switch``
     - 6.72
     - 6.09
   * - ``+test=idle``
     - 0.39
     - 0.44
   * - all (``rtl_simulation_s``)
     - 25.3
     - 25.7

``signoff run signoff/hearne_cmp.toml --only lock,design,bench -j 3`` passes
as well, in 24.1 s of simulation. The directed run grew by 60 requests per
channel and nine pauses, about 1 us of simulated time. The switch run keeps its length, and the other
runs moved only with the machine's load.

What was not run
~~~~~~~~~~~~~~~~

The mutant check itself was not run, so the figures for the same draw are
expected ones: 28 of 30 over all modules and 17 of 20 in control logic, with
101 caught and 94 still a survivor there. A proof that 14, 30 or 93 changes
no output would replace them with new draws. Coverage and gate-level
simulation were not run, nor the four-state reset check on the changed
``clock_mux``, whose new lines sit outside synthesis.

With every ``idle_threshold`` at 1, the switch run on the unmutated netlist
was still going at its 60 us watchdog, more than twice its usual length,
with responses still flowing in every channel. We did not find out which
wait grows under such short gating, and no run of the bench sets a
threshold this low.
