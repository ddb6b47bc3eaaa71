Hearne-CMP interface
====================

Hearne-CMP looks like a plain memory to each host link. A write stores bytes of a 64-byte line, and a read returns the bytes most recently written to that line. Memory reads as zero after ``hrst_n`` (see Resets). Everything else on this page, the channel commands, the metadata traffic and the ring, is what the block shows at its pins and registers while it keeps that promise. The statement of work and the specification give the reasons. This page gives the rules that a testbench or an integrator checks.

All times are in ``hclk`` cycles unless a clock is named. Bit 0 is the least significant bit. A handshake completes on a rising edge where ``valid`` and ``ready`` are both 1. Once an output's ``valid`` is 1, it and the signals that it qualifies hold until the handshake completes or a reset clears them (see Resets). Outputs with no ``ready`` partner must be taken in the cycle they are shown.

Top ports (``hearne_cmp``)
--------------------------

``<i>`` is the channel number, 0 to 7. The host and channel groups repeat once per channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``hclk``
     - in
     - 1
     - --
     - host clock, 1.0 GHz
   * - ``hrst_n``
     - in
     - 1
     - async
     - host domain reset, active low
   * - ``ch<i>_fast_clk``
     - in
     - 1
     - --
     - channel PHY clock, 1.0 GHz, asynchronous to ``hclk``
   * - ``ch<i>_slow_clk``
     - in
     - 1
     - --
     - channel PHY clock, 667 MHz, asynchronous
   * - ``ch<i>_rst_n``
     - in
     - 1
     - async
     - channel domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     - --
     - register ring clock, 100 MHz, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     - --
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in test: every flop on ``scan_clk``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 while shifting, 0 whenever ``scan_mode`` is 0
   * - ``scan_in``
     - in
     - 10
     - ``scan_clk``
     - chain inputs; 0 to 7 run through ``u_part0`` to ``u_part7`` in series, 8 and 9 hold the top's own flops
   * - ``scan_out``
     - out
     - 10
     - ``scan_clk``
     - chain outputs
   * - ``host<i>_req_*``, ``host<i>_rsp_*``
     - --
     - 592
     - ``hclk``
     - host link, see Host link
   * - ``chan<i>_*``
     - --
     - 306
     - channel clock
     - PHY command port, see Channel port
   * - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - register ring input
   * - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - register ring output

Partition ports (``cmp_partition``)
-----------------------------------

The partition carries one channel's host and channel groups without the ``<i>`` (``host_req_valid``, ``chan_cmd_valid``), ``hclk``, ``hrst_n``, ``ch_fast_clk``, ``ch_slow_clk``, ``ch_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, and the ports below, which only the top connects.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``part_id``
     - in
     - 3
     - channel number, tied at the top; static
   * - ``meta_req_valid``, ``meta_req_ready``
     - out, in
     - 1, 1
     - metadata request handshake
   * - ``meta_req_write``
     - out
     - 1
     - 1 for a field write, 0 for a read
   * - ``meta_req_word``
     - out
     - 32
     - metadata word index
   * - ``meta_req_id``
     - out
     - 3
     - request identifier, returned with the response
   * - ``meta_req_fields``
     - out
     - 8
     - the channel's four 2-bit fields of the word (write only)
   * - ``meta_req_mask``
     - out
     - 4
     - which of the four fields a write changes
   * - ``meta_rsp_valid``
     - in
     - 1
     - response strobe, no ready
   * - ``meta_rsp_id``
     - in
     - 3
     - identifier of the request answered
   * - ``meta_rsp_fields``
     - in
     - 8
     - the channel's four fields of the word, after the write if there was one
   * - ``mfill_req_valid``, ``mfill_req_ready``
     - in, out
     - 1, 1
     - fill or writeback request from the home bank
   * - ``mfill_req_write``
     - in
     - 1
     - 1 for a writeback beat, 0 for a fill
   * - ``mfill_req_sector``
     - in
     - 30
     - metadata sector index
   * - ``mfill_req_data``
     - in
     - 64
     - writeback word (write only)
   * - ``mfill_rsp_valid``
     - out
     - 1
     - fill word strobe, no ready
   * - ``mfill_rsp_data``
     - out
     - 64
     - fill word
   * - ``free_req_valid``, ``free_req_ready``
     - out, in
     - 1, 1
     - free-list request handshake
   * - ``free_req_release``
     - out
     - 1
     - 1 to return ``free_req_ptr``, 0 to allocate
   * - ``free_req_ptr``
     - out
     - 32
     - pointer returned (release only)
   * - ``free_rsp_valid``
     - in
     - 1
     - allocated pointer strobe, no ready
   * - ``free_rsp_ptr``
     - in
     - 32
     - allocated pointer

Every input and output of both levels is registered at the boundary, and no path runs from an input port to an output port without a register. An input lands in a pin register before any logic. A ``ready`` input enables only the output register of its port, the spare register behind it and, on the channel port, the write-beat issue pointer, because a handshake completes on the edge where both signals are 1. Outputs come straight from flops. On the host request and on the metadata and free-list responses the pin registers add no cycle, because an empty queue behind them passes the beat straight on. A metadata fill or writeback beat reaches the partition's queue one cycle after its handshake. The one exception is the partition's ``ring_in`` and ``ring_in_valid``, which the ring node decodes in the cycle they arrive, since a node forwards a byte one ``ring_clk`` cycle later.

Host link
---------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_addr``
     - in
     - 40
     - byte address of a 32-byte half line; bits 4 to 0 are ignored and taken as 0
   * - ``req_data``
     - in
     - 256
     - write data, byte ``k`` in bits ``8k+7`` to ``8k``
   * - ``req_mask``
     - in
     - 32
     - write byte enables, bit ``k`` for byte ``k``
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response handshake
   * - ``rsp_data``
     - out
     - 256
     - read data; 0 in a write's response

The line index is ``L = req_addr[39:6]`` and ``req_addr[5]`` selects the half (0 is line bytes 0 to 31). Every request gets exactly one response, and responses come in request order. A write is answered once it is accepted into the write-merge buffer. A read returns, for each byte, the value of the last write to that byte that was requested before the read, or 0 if there was none since ``hrst_n``. Requests of different channels never interact, because each channel has its own memory.

``req_ready`` is 0 from the first ``hclk`` edge after ``hrst_n`` falls until the partition's ``hclk`` registers have left reset (see Resets), and for the first cycle after, so a request is taken on the seventh ``hclk`` edge after ``hrst_n`` rises at the earliest. A channel reset alone does not stop the host link: requests are accepted and wait for the channel, and the commands that the reset cut short are reissued. ``req_ready`` may also stay 0 for a while after ``hrst_n`` while the metadata clear of the Resets section runs. The host may hold ``req_valid`` with any request while ``req_ready`` is 0, and may change or withdraw it. ``rsp_ready`` may be held low for any time, which stalls the partition once its queues are full.

Throughput. With metadata hits, a channel that streams full-line writes (two full-mask halves of a line in consecutive requests) and then reads of the same lines takes at most 2 ``hclk`` cycles per 64-byte block at full rate and 3 at reduced rate, measured over 256 blocks after warm-up with ``rsp_ready`` held at 1 and the PHY returning the first read beat 32 channel clock cycles after the command handshake (32 ns at full rate, 48 ns at reduced rate). The rates are stated for that latency only. Writes to random lines that change the line's tag are limited by the single-port metadata banks to about 3 cycles per block.

Channel port
------------

The channel port runs on the partition's channel clock, which is ``ch_fast_clk`` at full rate and ``ch_slow_clk`` at reduced rate. The PHY must sample the port with the same clock (see Rate changes).

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``cmd_valid``, ``cmd_ready``
     - out, in
     - 1, 1
     - command handshake
   * - ``cmd_write``
     - out
     - 1
     - 1 for a write
   * - ``cmd_addr``
     - out
     - 36
     - DRAM address in 32-byte units
   * - ``cmd_beats``
     - out
     - 3
     - number of 128-bit beats, 1 to 4
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - 1, 1
     - write beat handshake
   * - ``wr_data``
     - out
     - 128
     - write beat
   * - ``rd_valid``
     - in
     - 1
     - read beat strobe, no ready
   * - ``rd_data``
     - in
     - 128
     - read beat
   * - ``rate``
     - out
     - 1
     - rate that the port is on or moving to: 0 full (``ch_fast_clk``), 1 reduced (``ch_slow_clk``)
   * - ``rate_ack``
     - in
     - 1
     - the PHY's copy of ``rate`` once it samples the port on that clock; asynchronous

A beat of a command carries the next 16 bytes from ``cmd_addr * 32``. Beat ``k`` carries payload bits ``128k+127`` to ``128k`` of a slot, or bytes ``16k`` to ``16k+15`` of a fallback block, with byte ``j`` of a beat in bits ``8j+7`` to ``8j``. The write beats of a command follow its handshake in order, and every beat of a write command is held in the partition's channel-side buffer before ``cmd_valid`` rises, so the beats of one command are never split by a reset of ``hclk``. Read beats return in command order, one per ``rd_valid``. Commands are never reordered.

Address map of a channel (``cmd_addr``, 36 bits):

.. list-table::
   :header-rows: 1

   * - region
     - ``cmd_addr[35:34]``
     - rest of ``cmd_addr``
     - contents
   * - slot
     - ``00``
     - ``L[33:0]``
     - the line's 32-byte slot
   * - fallback
     - ``01``
     - ``{1'b0, ptr[31:0], 1'b0}``
     - 64-byte fallback block ``ptr``
   * - metadata
     - ``10``
     - ``{4'b0, S[29:0]}``
     - metadata sector ``S`` of bank ``S[2:0]``, used only in channel ``S[2:0]``

Commands that the partition issues, per line operation:

.. list-table::
   :header-rows: 1

   * - operation
     - old tag
     - new tag
     - commands in order
   * - write
     - any but 3
     - 0
     - none
   * - write
     - any but 3
     - 1 or 2
     - write slot, 2 beats
   * - write
     - any but 3
     - 3
     - write fallback block (newly allocated pointer), 4 beats; then write slot, 1 beat (pointer in bits 31 to 0)
   * - write
     - 3
     - 0, 1 or 2
     - read slot, 1 beat (the old pointer); write slot, 2 beats (not for tag 0); then the tag update; then the old pointer is released
   * - write
     - 3
     - 3
     - read slot, 1 beat; write fallback block at the old pointer, 4 beats
   * - partial write (read-modify-write)
     - any
     - any
     - the commands of a read of the old tag, then those of the write without its slot read (tag 3 to 3: read slot, 1 beat; read fallback block, 4 beats; write fallback block at the old pointer, 4 beats)
   * - read
     - 0
     - --
     - none, the line reads as zero
   * - read
     - 1 or 2
     - --
     - read slot, 2 beats
   * - read
     - 3
     - --
     - read slot, 1 beat; read fallback block, 4 beats

The tag update (a metadata field write) is sent only after every data command of the operation has been handed to the channel-side buffer, so a tag never points at data that is not yet on its way to DRAM, and the channel keeps command order. A partition keeps its operations on one line in order.

Rate changes
~~~~~~~~~~~~

Software writes ``rate_sel`` over the ring. ``chan_seq`` then stops issuing new commands, waits until every write beat has been accepted and every read beat has returned, drives ``rate`` to the new value, and waits for ``rate_ack`` to equal ``rate``. It then switches the glitch-free mux, waits for the mux's done flag, and resumes. ``cmd_valid`` and ``wr_valid`` stay 0 from the drain until the switch is done, so the PHY may move its sampling clock at any time between its view of ``rate`` and its ``rate_ack``. Host traffic is accepted throughout. The mux output never has a high or low pulse shorter than 450 ps.

Metadata
--------

A line's 2-bit size tag sits in a 64-bit metadata word. For channel ``c`` and line ``L`` the word index is ``W = L[33:2] + 4*c`` (modulo 2^32) and the field is ``j = L[1:0]``, at word bits ``2*(4*c + j) + 1`` to ``2*(4*c + j)``. The sector is ``S = W[31:2]``, the bank ``S[2:0]``, the set ``S[8:3]`` and the tag ``S[29:9]``.

.. list-table::
   :header-rows: 1

   * - tag
     - meaning
   * - 0
     - zero line, no DRAM access
   * - 1
     - base-delta encoding in the slot
   * - 2
     - bit-plane encoding in the slot
   * - 3
     - fallback: slot bits 31 to 0 hold a pointer to a 64-byte block

A metadata request is answered by exactly one response with the same ``meta_req_id``. Responses to different identifiers may come in any order. A partition has at most one request outstanding for each identifier. Two requests of one partition to one word are answered in request order, and a read answers with every field write of that partition that was requested before it. ``meta_rsp_fields`` of a write holds the fields after the write.

Only channel ``c`` writes the fields of channel ``c``, so a partition may keep its own fields of a word between requests. A write changes only the fields that ``meta_req_mask`` selects. Requests of two partitions to one word are served in the order the bank takes them, and the order is free, since their fields are disjoint.

Bank ``b`` fills and writes back its sectors through ``u_part<b>``'s ``mfill_`` port. A fill is one request beat with ``mfill_req_write`` 0, answered by four ``mfill_rsp`` words in order (word ``k`` is sector bytes ``8k+7`` to ``8k``). A writeback is four request beats with ``mfill_req_write`` 1 and the same sector, words 0 to 3 in order, and gets no response. The partition turns a fill into a read of the metadata region (2 beats) and a writeback into a write (2 beats), and serves them ahead of waiting line commands, in their own order.

Bank order rules
~~~~~~~~~~~~~~~~

The metadata protocol check (see the protocol check document) needed these rules, which the bank and the home partition follow:

- The crossbar keeps the order of one partition's requests to one bank. Requests of one partition to different banks may pass each other there.
- Only field writes take hazard entries. A write is answered from its entry, before the word reaches the SRAM.
- A bank handles one miss at a time. The set of a miss is blocked from the cycle after the miss is found until the new tag is written, merges included.
- A request is not compared while a request to the same word is in its tag check, because the hazard entry of that word is written only there. A request to another word of the set may be compared in the cycle in which a miss is found. A missing request never takes an entry, so such a request cannot be answered from one. If it hits the victim it is served from the victim. A write that does so takes its entry before the miss looks for live entries of its set, so the entry reaches the SRAM before the victim is written back. If it misses it is replayed behind the missing request.
- An entry that takes a merge in the cycle of its SRAM write stays live and is written again.
- The victim is written back before the fill is sent. A clean victim is dropped without a writeback.
- The home partition runs fills and writebacks in the order that it takes them, so a fill behind a writeback of another sector reads DRAM after that writeback.
- When ``ch<i>_rst_n`` alone cuts a fill's read short, the reissued read sends the bank only the fill words that it has not yet sent, so the bank receives exactly four words for every fill.

Free list
---------

``free_req`` with ``free_req_release`` 1 returns a pointer, and is complete at its handshake. With ``free_req_release`` 0 it asks for one, and ``free_rsp_valid`` brings it later. A partition has at most one allocation outstanding. Allocations are served in the order the free list takes them. While the list is empty an allocation waits, and the ring status bit ``free_empty`` is set.

Software seeds the list over the ring after ``hrst_n``, which empties it. A ``free_push`` frame counts only if its last byte reaches ``ring_in`` at least one ``ring_clk`` cycle after ``hrst_n`` is released. A push whose last byte reaches ``ring_in`` in the ``ring_clk`` cycle in which ``hrst_n`` is released may or may not count. Earlier pushes are dropped without a status bit, and no push is ever added twice, so software pushes once ``clear_done`` reads 1. Pointers that software never pushes are never handed out. The list holds up to 256 pointers; a push to a full list is dropped and sets ``free_overflow``.

Register ring
-------------

The ring is a daisy chain of nodes: the top's own node first, then ``u_part0`` to ``u_part7``, then ``ring_out``. A frame is six bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high: a header, a register address and 32 bits of data, least significant byte first. Header bits 7 to 4 are the hop count, bit 3 is 1 for a write, bit 2 is the done flag, and bits 1 and 0 are 0. A node forwards every byte one ``ring_clk`` cycle later. A frame whose done flag is 0 and whose hop count is 0 is executed by the node: a write updates the register, a read replaces the data bytes with the register's value, and the node sets the done flag. A frame whose done flag is 0 and hop count is not 0 leaves with the count less one. A frame that leaves ``ring_out`` with done 0 found no node. Frames need at least one idle cycle between them.

Top node (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``free_push``
     - W
     - --
     - pushes bits 31 to 0 onto the free list
   * - 0x01
     - ``free_count``
     - R
     - 0
     - pointers on the free list
   * - 0x02
     - ``status``
     - R, W1C
     - 0
     - bit 0 ``free_empty`` (an allocation found the list empty), bit 1 ``free_overflow``, bit 2 ``clear_done`` (read only)
   * - 0x03
     - ``clear_sectors``
     - RW
     - 256
     - metadata sectors per bank that are zeroed after ``hrst_n``, taken as the register holds it when ``hrst_n`` is released

Partition node (hop 1 + channel number):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``rate_sel``
     - RW
     - 0
     - bit 0: 0 full rate, 1 reduced rate; a write that changes it starts a rate change
   * - 0x01
     - ``status``
     - R
     - 0
     - bit 0 rate in use, bit 1 rate change in progress, bit 2 ``hclk`` root gate closed by the idle detection, bit 3 the same for the channel root gate. ``scan_en`` holds both gates open whatever these bits show.
   * - 0x02
     - ``idle_threshold``
     - RW
     - 16
     - idle cycles before a root gate closes, 0 keeps the gates open. Bits 15 to 0, bits 31 to 16 read 0.
   * - 0x03
     - ``lines_written``
     - R
     - 0
     - line writes completed, wraps
   * - 0x04
     - ``lines_read``
     - R
     - 0
     - lines fetched for host reads, zero lines included, wraps. Reads that the write-merge buffer or the read buffer answer, and the reads of read-modify-writes, are not counted.
   * - 0x05
     - ``fallback_moves``
     - R
     - 0
     - operations that moved a line into or out of the fallback region, wraps
   * - 0x06
     - ``rate_switches``
     - R
     - 0
     - rate changes completed, wraps

Counters and status are sampled into the ring domain through synchronizers, so a read may be a few cycles old. An operation or rate change cut short by a reset may or may not be counted. Registers other than ``status`` of the top node keep their values through ``hrst_n`` and ``ch<i>_rst_n``, and reset only with ``ring_rst_n``.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in each domain that it serves. A port is not ready and shows no valid while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``hrst_n``
     - 20 ns
     - every ``hclk`` register of the top and the partitions, the metadata cache and hazard trackers, the free list, both sides of every crossing FIFO, the ring side of the top node's push and snapshot handshakes
   * - ``ch<i>_rst_n``
     - 20 ns
     - the channel-clock registers of partition ``<i>``, both sides of its crossing FIFOs, its clock mux (back to full rate)
   * - ``ring_rst_n``
     - 60 ns
     - the ring nodes and their registers

The minimum lengths cover two edges of the slowest clock that each reset must clear (``ch_slow_clk`` at 1.5 ns for the crossing FIFOs, ``ring_clk`` at 10 ns for the ring) through two-flop synchronizers, with margin.

Each domain leaves reset on the second edge of its own clock after the reset rises, except the partition's ``hclk`` registers, which leave it on the fifth ``hclk`` edge. They take ``hrst_n`` from register copies three edges behind the synchronizer, so they also enter reset three edges after it. The handshake flops of the partition's ports (``host_req_ready``, ``host_rsp_valid``, ``meta_req_valid``, ``free_req_valid``, ``mfill_req_ready``, ``mfill_rsp_valid``) clear on the first edge after ``hrst_n`` falls.

After ``hrst_n`` alone, the memory reads as zero. Each bank invalidates its 64 tag entries and writes zero to its first ``clear_sectors`` metadata sectors (``S = 8n + b``) before it takes a metadata request, and the free list is empty. Host writes are accepted meanwhile and wait for their lookups. Lines whose metadata sectors lie beyond ``clear_sectors`` read undefined data until written, so software must set ``clear_sectors`` to cover the memory it uses before it releases ``hrst_n``. A command that the channel port shows when ``hrst_n`` is asserted completes, with its write beats. No other command from before the reset reaches the port, including one that already waits in a channel-side register, and the channel side discards the read beats of commands issued before the reset.

After ``ch<i>_rst_n`` alone, the PHY's port logic is reset with it (an integration rule). The ``hclk`` side reissues, in order, every channel command that had not completed: a write is complete once all its beats are accepted, and a read once all its beats have crossed to ``hclk``, so a read whose beats were still in the crossing FIFO is sent again. No host request, metadata fill or writeback is lost, and the channel port returns to full rate, with ``rate_sel`` set to 0. A write that the PHY took in the last few cycles before the reset may be sent once more. It carries the same bytes to the same address, and no later command has reached that address yet, so the PHY must simply accept it.

``cmd_valid`` and ``wr_valid`` clear on the first rising edge of the channel clock after ``ch<i>_rst_n`` falls. At reduced rate the mux turns the slow side off on the next falling edge of ``ch_slow_clk`` and then comes back on ``ch_fast_clk`` through its two-flop handshake. If ``ch<i>_rst_n`` falls while ``ch_slow_clk`` is low, the clearing edge is the next rising edge of ``ch_slow_clk``. Otherwise it is the third ``ch_fast_clk`` edge after the slow side turns off, which is at the latest the fifth ``ch_fast_clk`` edge after ``ch<i>_rst_n`` falls (the fourth unless the mux's synchronizer resolves late), so both valids may stay 1 for up to four ``ch_fast_clk`` edges while the PHY is in reset.

After ``ring_rst_n`` alone, the ring registers take their reset values. A rate change that has already driven ``rate`` completes, and the port then returns to full rate, the rate of ``rate_sel`` after the reset.

Root clock gates
----------------

Each partition domain (``hclk`` and channel clock) has a root clock gate. A gate closes after ``idle_threshold`` cycles with no busy unit, no queue entry and no valid on any input port of the domain, and opens again on the first valid. A valid input is sampled on the ungated clock and opens the gate. A ``ready`` output is 1 only in a cycle that ends in a gated edge, so every handshake is captured by the pin registers behind the gate and a request is never lost. Both gates are held open while any reset of the partition is asserted or synchronizing, and after ``hrst_n`` until the ``hclk`` registers leave reset, while a rate change is pending, and while ``scan_en`` is 1. The ring domain is never gated.
