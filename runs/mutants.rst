Mutants on the top level
========================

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
