Metadata protocol check
=======================

The metadata protocol between the partitions and a bank was model-checked in Murphi before the bank RTL, with rumur (Debian package ``rumur``). There are two models, both at the smallest size at which requests collide: two partitions, one bank, and sectors 0 and 512, which share set 0 of bank 0 in the direct-mapped tag store. Each partition has up to two requests outstanding under identifiers 0 and 1. The models follow the interface document (Metadata, Free list and Resets sections) and the Metadata section of the plan, not the RTL.

``make model`` runs both through ``model/murphi/run.sh``, outside CI. The script translates each model, compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads with a time limit of 300 s (``MURPHI_TIMEOUT`` changes it). It then switches off, one at a time, every rule listed under Rules switched off, and expects each such copy to find an error. It exits non-zero when a model finds an error, fails to build or runs out of time, and when a switched-off copy finds none. Everything it writes goes to ``build/murphi``.

Models
------

``meta_messages.m`` is the message model. The bank is one agent that serves a hit in one step. On a miss it sends the victim's writeback beats (if the victim is dirty) and then the fill over the home partition's ``mfill_req``, waits for the fill words on ``mfill_rsp`` and serves the request that missed. The home partition (partition 0) collects writeback beats, queues up to two fills and writebacks, and runs them against the DRAM copy of the sectors. A channel reset of the home partition may strike at any time, and then every read that has not returned all its beats is issued again, as the Resets section requires. One partition's requests reach the bank in order, and responses come back in any order. Every receive rule accepts any message, and a message that the receiver's state does not expect is an error.

``meta_bank_pipeline.m`` is the bank pipeline, one rule firing per ``hclk`` cycle, numbered as in the lookup latency table of the specification:

- Cycle 3 compares the request with both hazard tracker entries (word address and value). A field write that hits an entry merges into it, a write that misses allocates a free entry or waits for one, and a read that hits an entry is answered from it.
- Cycle 4 reads the tag and data SRAM on one port. A write's entry is loaded with the word under its own fields, and the response register is loaded.
- The SRAM cycles that cycle 4 leaves free go to the miss sequence, then to entry writes. Which entry writes, and whether one writes at all, is left free, so every write-back policy of the tracker is covered.
- A miss waits until no live entry holds a word of its set, reads the victim into the sector buffer and sends it back if dirty, sends the fill, collects the words, and writes them with the new tag on the last word.

The set block, the drain before the writeback, and the answer from an entry are the stalls and bypasses that the plan states. The replay of the request behind a miss and the second write of an entry merged in its write cycle were added by us (see Decisions).

Both models check the same properties:

- Data. A read answers with the last field write of its own partition that was sent before it, and a write answers with its fields after the write. The newest copy of every field (an entry, the cache, writeback data in flight, or DRAM) equals the last field write whose response has been given, so nothing is lost across eviction and refill. A clean sector in the cache equals its DRAM copy.
- Ownership. Each partition's field is checked on its own, so a write that changes another partition's field, or a stale word written over it, fails the data checks.
- Order. Two requests of one partition to one word are answered in request order (pipeline model), and fill words and writeback beats arrive in order.
- Deadlock. rumur's deadlock check is on, and the liveness property requires that from every reachable state a state with no request outstanding can be reached.

The pipeline model also carries coverage goals, and a goal that is never reached fails the run: a dirty victim written back, a read answered from an entry, a field write merged into an entry, a field write waiting for a free entry, a miss waiting for the entries of its set, a request replayed behind a miss, entries holding two words of one sector, and one partition with two requests to one word.

Sizes
-----

The pipeline model gives each sector two words, because with one word per sector two entries can never fill (no free-entry stall) and no entry can hold a word of the victim other than the missing one. With one word per sector the same rules fail when switched off and the model passes, but those two coverage goals are missed. The message model keeps one word per sector with two beats per fill and writeback. Its bank treats a sector as one unit, so more words would add states without new orderings, and two beats are enough for a channel reset to fall between beats. A full run of the message model with two words per sector did not finish in 600 s.

Fields carry two values, and only sector 0 (message model) or word 0 of sector 0 (pipeline model) carries them. Every other word is written with 0. A stale copy of the tracked word written into another word shows as a 1 there, and the bank treats sectors and words alike. The partitions are a scalarset in the pipeline model, so rumur folds the two symmetric halves of the state space.

Results
-------

Figures are from ``make model`` on the shared machine. The switched-off copies run on four threads, so the state count at which they stop, and the trace they print, changes from run to run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``meta_messages``
     - 4,689,085
     - 80 s
     - no error, every request can be answered
   * - ``meta_bank_pipeline``
     - 3,798,629
     - 190 to 200 s
     - no error, every request can be answered, every coverage goal reached

About two thirds of the pipeline model's time goes to proving the liveness property after the search.

Rules switched off
~~~~~~~~~~~~~~~~~~

Each switch is a constant at the top of its model. ``SET_BLOCK`` is the rule that closed design review R5.

.. list-table::
   :header-rows: 1

   * - model
     - switch set to false
     - what the copy finds
   * - messages
     - ``HOME_IN_ORDER``: the home partition may run a fill ahead of an earlier writeback
     - a refill of the sector just evicted reads DRAM before its writeback, so the field write is lost (data checks)
   * - messages
     - ``SKIP_RESENT_BEATS``: a reissued fill sends every beat again
     - the bank gets more fill words than the fill has (unexpected message)
   * - pipeline
     - ``SET_BLOCK``: a set under miss still takes requests
     - design review R5: a write to the victim lands in the new sector's word and its update is lost (data check)
   * - pipeline
     - ``DRAIN_FIRST``: the victim leaves with entries still live
     - a live entry of sector 0 is written after the fill of sector 512, into its word (data check)
   * - pipeline
     - ``BLOCK_DRAIN``: the block starts with the writeback, as the plan words it
     - the same loss as ``SET_BLOCK``, from a write compared in the cycle in which the drain is seen complete
   * - pipeline
     - ``SQUASH_FOLLOWER``: the request behind a miss goes on
     - a read answered from the missing write's entry, which holds no value for the reader's field
   * - pipeline
     - ``KEEP_MERGED_ENTRY``: an entry is freed in its write cycle even if a write merged into it then
     - the merged field write is lost (data check)

While a switch lets requests pass a blocked set, a new request still waits behind its own partition's replayed requests. Without that, the first error found is a reordering and not the data loss that R5 describes.

We also saw the deadlock and liveness checks fail once, by hand and outside the script: a message model whose DRAM never runs a fill, and a pipeline model whose entries never write, both stop with ``deadlock``. With the deadlock check off, both stop with ``liveness property "every request is answered" violated``.

What the models leave out
-------------------------

- ``hrst_n``, the metadata clear and the discarding of read beats issued before the reset. Only the home channel reset is modelled, and only in the message model.
- More than one bank, set or home channel, more than two partitions and two identifiers, and tracker sizes other than 2. A miss that waits for its set to drain while requests of other sets keep the SRAM port busy is therefore not covered, and nothing here bounds how long the drain can take.
- Fairness. The liveness property shows that every request can be answered, not that arbitration answers it.
- The crossbar's timing. A request enters the bank input register whenever it is free, in any interleaving of the partitions.
- The four fields of a channel and the field mask. Each partition writes one field, so a masked write of some fields is not checked.
- ``meta_client``'s choice of when to read and write, the overflow moves and their order of data, slot and tag, the free list, the parity bits and the ring.
- The pipeline model's home partition and DRAM carry one word per beat and take no reset. The message model's bank has no hazard tracker.

Decisions
---------

The specification does not say the following, and the models needed them. Each should go into the Metadata section of the interface document or into the bank's description in the specification.

#. The crossbar keeps the order of one partition's requests to one bank. Without it the bank cannot answer two requests to one word in request order.
#. Only field writes allocate hazard entries. A read that misses the entries reads the SRAM and holds no entry.
#. A write's entry is loaded with the SRAM word in the write's cycle 4, under the write's fields. A field write that merges in that same cycle is applied on top, so the entry needs no per-field mask.
#. A read that hits an entry takes its field in cycle 3, with the SRAM word forwarded when the entry is loaded in that cycle.
#. A write is answered from its entry, before the word reaches the SRAM.
#. A bank handles one miss at a time. The missing request goes to the front of a replay queue, a missing write frees its entry at the clock edge, and the replay queue goes ahead of new requests once the tag is written.
#. The set is blocked from the cycle after its miss is found until the new tag is written, and not only during the writeback and fill. A write compared in the cycle in which the drain is seen complete would otherwise allocate an entry for a victim that is already treated as clean (``BLOCK_DRAIN``).
#. The request in cycle 3 in the cycle of a miss is squashed in its cycle 4 and replayed directly behind the missing request. An entry it allocated is freed and its response is dropped. A merge it made into another entry stays, because a field write is idempotent and every later request of its partition is replayed behind it (``SQUASH_FOLLOWER``).
#. An entry that takes a merge in the cycle of its SRAM write stays live and is written again (``KEEP_MERGED_ENTRY``).
#. The victim's words are read into a sector buffer and sent as four beats, and only then is the fill sent. The fill words go into the same buffer as they arrive, because ``mfill_rsp`` has no ready, and are written one per free SRAM cycle, with the tag entry (valid, new tag, dirty bits clear) written with the last word. A clean victim is dropped without a writeback.
#. SRAM cycles go to cycle 4's read first, then to the miss sequence, then to entry writes.
#. The home partition runs fills and writebacks in the order it takes them, including a fill behind a writeback of another sector (``HOME_IN_ORDER``). The interface document says "in their own order", and this is why it must stay so.
#. When ``ch<i>_rst_n`` alone strikes while a fill's read has returned some of its beats, the reissued read must not send those words to the bank a second time. We chose to count the ``mfill_rsp`` words already sent for the oldest fill and to drop that many from the reissued read (``SKIP_RESENT_BEATS``). Holding the fill words until the read completes would also do.

Cases for the testbench
-----------------------

Every counterexample above is a directed case. Cycles are those of the lookup latency table. Cycle ``t`` is the cycle 4 (tag read) of the request that misses, and an offset ``t+k`` is the cycle 3 (compare) of the other request, so the other request leaves its partition's ``meta_req`` register in cycle ``t+k-3`` when it loses no arbitration. Sectors 0 and 512 are in set 0 of bank 0, whose home is channel 0. For channel 0 the tag of line ``L`` with ``L[1:0] = 0`` is field 0 of word 0 of sector 0 for line 0 (``req_addr`` 0x0), and of word 0 of sector 512 for line 8192 (``req_addr`` 0x80000). For channel 1 the same words hold the tags of lines 0x3FFFFFFF0 (``req_addr`` 0xFFFFFFFC00) and 8176 (``req_addr`` 0x7FC00). The cases drive and check the partitions' ``meta_`` ports, as the directed bank test of design review R5 does. A field write of ``v`` sets field 0 of the channel (``meta_req_mask`` 0001), and "reads ``v``" means field 0 of ``meta_rsp_fields``. Every case starts after ``hrst_n`` and the metadata clear.

#. Write to the victim while the drain ends (``SET_BLOCK``, ``BLOCK_DRAIN``, design review R5). Channel 0 reads sector 0 word 0, so sector 0 is resident and clean. Channel 0 then reads sector 512 word 0 (miss at ``t``). Channel 1 sends a field write of 1 to its field of sector 0 word 0 at every offset ``k`` from 0 until 4 cycles after sector 512's tag is written, one offset per run. Channel 1 then reads sector 0 word 0, and channel 0 reads sector 512 word 0. Expected: channel 1 reads 1, channel 0 reads 0, and channel 1's field of sector 512 word 0 is 0. The failing offset in the model was ``k = 1``, where the write's entry was written into the set after the victim had been judged clean and before sector 512's words were installed.
#. Live entry of the victim at the miss (``DRAIN_FIRST``). Sector 0 is resident. Channel 0 writes 1 into its field of sector 0 word 0, and in the same cycles the bank's SRAM is kept busy by reads of sector 0 word 1 so that the entry is still live when channel 1's read of sector 512 word 0 misses at ``t``. Sweep the start of channel 1's read over the cycles in which the entry is live. Expected: channel 0 then reads 1 from sector 0 word 0, and channel 0's field of sector 512 word 0 reads 0. If the RTL gives entry writes the SRAM ahead of new reads, the window never opens and the case runs the ordinary path.
#. Read one cycle behind a missing write (``SQUASH_FOLLOWER``). Channel 0 first writes 1 into its field of sector 0 word 0. Channel 1 then writes 1 into its fields of sector 512 words 0 and 1, which sends sector 0 back to DRAM and leaves both entries holding words in which channel 0's field is 0, so that a value taken from a stale entry shows. Channel 1 writes 1 into its field of sector 0 word 0 (miss at ``t``), and channel 0 reads sector 0 word 0 at ``k = 0``, the cycle in which channel 1's write reads the tag. Expected: channel 0 reads 1. Repeat with channel 0 sending a field write of 0 instead of the read, after which both channels' fields must hold their written values, and with both requests from channel 1 (write 1, then write 0 to the same word), after which channel 1 reads 0.
#. Merge in an entry's write cycle (``KEEP_MERGED_ENTRY``). Sector 0 is resident. Channel 0 writes 0 into its field of sector 0 word 0 (cycle 4 at ``t``), and then writes 1 to the same field at each offset ``k`` from 1 to 4, so that one run has the merge in the cycle in which the entry is written to the SRAM. Expected: a later read by channel 0 returns 1, also after sector 0 has been evicted by a read of sector 512 and filled again.
#. Fill behind a writeback at the home channel (``HOME_IN_ORDER``). Channel 1 writes 1 into its field of sector 0 word 0, so sector 0 is dirty. Channel 0's ``chan_cmd_ready`` is held low while channel 0 reads sector 512 word 0, until the writeback of sector 0 and the fill of sector 512 are both queued. Channel 0 then reads sector 0 word 0, which fills sector 0 again. Expected: channel 0's PHY sees the metadata commands in the order write sector 0, read sector 512, read sector 0, and channel 1 then reads 1 from sector 0 word 0.
#. Channel reset between the beats of a fill (``SKIP_RESENT_BEATS``, with design review R6). A fill of sector 512 is outstanding at channel 0. Assert ``ch0_rst_n`` for its minimum time after the first read beat of the fill has returned and before the second. Expected: the bank receives exactly four ``mfill_rsp`` words for the fill, in order and equal to the sector in DRAM, the request that missed is answered with those fields, and the fill's read is issued a second time at the PHY.

Since the models
----------------

The bank RTL has moved past the models in two ways, and the models were not run again after either change:

- ``HAZARD_ENTRIES`` is 4, where the pipeline model has two entries, because the full-rate workload reached only 2.070 cycles per block with two.
- A request now waits behind the tag check only for a request to the same word, not to the same set, because the set block let the bank take one lookup every second cycle when three channels streamed through one sector. The models replay the request behind a miss instead of holding requests to the set. The bench's R5 cases pass on the RTL, and the workload run fails with 64 errors when the block is removed altogether, so the bench holds the rule, but the model check of R5 applies to the earlier rule only.
