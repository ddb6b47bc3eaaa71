Partition: register names for the rtl check
============================================

Sign-off's ``rtl`` check pairs each register of its own read of the RTL with
the netlist register of the same name and then compares their next states.
On the synthesis and placement of run m8 (RTL of 8648a77, stage ``3_place``)
it reported::

    fail registers: 11153 of 33453 registers' next states differ from the RTL: u_chan_seq.u_cmd_queue.beat_slot[1][0], ... and 11148 more
    note: 4455 registers of the RTL have no partner: u_core.u_write_merge.data[7][510], ... and 4450 more
    note: 4372 registers of the final netlist have no partner: _350001_, _350002_, ... and 4367 more

Its point list holds 879 registers that differ, 10,274 that are unmatched,
15 undecided, 4,455 RTL registers and 4,372 netlist registers without a
partner.

Cause
-----

The check reads the RTL with slang, flattens it and maps every array word by
word (``memory_collect``, ``memory_map``), so a bit of an array is named
``data[7][510]``. The flow's synthesis runs Yosys's memory pass instead. Its
``memory_share`` joins ports that reach neighbouring words into wide ports,
and ``opt_mem_widen`` then rebuilds the array with fewer and wider words.
m8's ``mem.json`` and its netlist show the result:

.. list-table::
   :header-rows: 1

   * - array
     - RTL (words x bits)
     - m8 netlist
     - RTL bits with no partner in the check
   * - ``u_core.u_write_merge.data``
     - 8 x 512
     - 2 x 2,048 (``data[0][1000]$_DFFE_PP_``)
     - 3,072
   * - ``u_core.u_write_merge.valid``
     - 8 x 64
     - 2 x 256
     - 384
   * - ``u_chan_seq.u_cmd_queue.beat_slot``
     - 24 x 128
     - 4 x 1,024
     - 256
   * - ``u_core.u_write_merge.line``
     - 8 x 34
     - 2 x 136
     - 204
   * - ``u_core.u_meta_client.refs``, ``quiet``
     - 8 x 5 each
     - 2 x 20 each
     - 80
   * - ``u_core.u_write_merge.idle``, ``half_full``
     - 8 x 5, 8 x 2
     - 2 x 20, 2 x 8
     - 42

The first widened word keeps the names of the RTL's first word, so those bits
pair correctly. The second holds RTL word 4 (or 8 in ``beat_slot``) under
the names of word 1, and these are the check's 512 differing bits of
``data`` and 256 of ``beat_slot``. Registers that read a widened array are then unmatched, for
example ``u_write_merge.enc_line`` (512) and ``u_line_seq.entry_held`` (512),
which load a line of ``data``.

The memory pass also drops a bit column that every write fills with the
same constant and numbers the others down. Bit 0 of
``u_cmd_queue.entry_start`` is always 0, so m8 holds that array in 4-bit
words, and its flop ``entry_start[e][0]`` carries RTL bit 1. The check lists
16 of its bits without a partner.

Synthesis also recoded the state machine of ``u_line_seq`` from the RTL's 3
flops into 7 one-hot flops (``state[0]`` to ``state[6]``), which the check
lists on both sides.

Some causes were left as they are:

- Synthesis merges registers that always hold the same value. The low
  byte of ``word_delta[i]`` and of ``half_delta[2i]`` in ``enc_base_delta``
  is the same difference of the same bits, so of each pair of flops one
  is kept: bits 0 to 6 under the name ``s1_half_delta`` and bit 7 under
  ``s1_word_delta``. These are the check's 49 and 7 bits of
  ``s1_word_delta`` and ``s1_half_delta`` without a partner. Both
  encoders register the same line bits (``s1_base``), which accounts for
  the 32 bits of ``u_enc_bit_plane.s1_base``. Keeping both copies would
  only add flops, so the merge stays.
- Some registers carry a different name of the same net in the netlist
  (``u_enc_base_delta.stage_payload`` is ``out_payload``,
  ``u_decoder.first_half`` is ``out_line``). The check lists none of them
  without a partner.
- 39 groups appear in both of the check's lists under the same name. 18 of
  them (``u_read_fifo.write_slot`` and ``write_ptr``,
  ``u_read_return.raw_select``, ``u_cmd_queue.read_order_head`` and others)
  are also listed whole, without a bit index (``unmatched registers
  u_chan_seq.u_read_fifo.write_slot``), which is how the check lists
  ``u_line_seq.state``. This suggests that the check took them as state
  machines and could not match them. Apart from ``u_line_seq.state``,
  synthesis kept their encoding, and their flops carry the RTL's names in
  m8's synthesized netlist (and in its placed one, where we looked up
  ``write_slot``, ``write_ptr`` and ``raw_select``), so names do not
  explain them. Whether they pair once the arrays
  they depend on pair is open until the check runs, and so is
  ``u_line_seq.state`` with the RTL's encoding. The others
  (``g_entry[*].blocking_reads``, ``push_ptr``, ``retire_ptr`` and the
  words of the widened ``refs`` and ``quiet``) have no such entry. The
  3,072 unmatched bits of ``u_read_fifo.storage`` are written through
  ``write_slot``.

Fix
---

``flow/common/synth_arrays.tcl`` runs in the flow's canonicalize step
(``SYNTH_CANONICALIZE_TCL``) for the partition. On the unflattened design it
runs synth's own coarse steps, then the steps of the memory pass except
``opt_mem``, ``memory_dff`` and ``opt_mem_widen``, with ``memory_share
-nowiden``, and ends with ``memory_map``. Every array thus leaves as one
word of flops after another with the RTL's bit numbers, as in the check's
read, and a register behind an array read stays a flop of its own.
``SYNTH_ARGS`` gains ``-nofsm``, so the state machine keeps the RTL's
encoding. The RTL is unchanged. The script ends the flow if any array is
left unmapped. On a small read with its array not mapped it stops with
``ERROR: Assertion failed: selection is not empty``.

Three earlier forms of the script were dropped:

- ``memory_map`` straight after the read grew to 9.5 GB in
  ``u_write_merge``, whose 2,048 byte-wide write ports had not been merged,
  and was stopped. The memory pass alone on that module ran for 30 minutes
  in ``opt_mem_priority``. With synth's coarse steps ahead of it the module
  maps in under a minute.
- Flattening in the same script put the flat design through the
  canonicalize step's ``opt_clean -purge``, which picked other names for
  many nets (31,797 RTL bits with a same-named flop, 5,855 without).
- The whole memory pass (``memory -nomap -nowiden -nordff``) gave the same
  name count as the final form, but its ``opt_mem`` still numbered
  ``entry_start`` down, so 48 of its flops paired by name with the wrong RTL
  bits (212,346 cells, 27,747.1 um2, +25.4 ps).

Results
-------

Register names were counted without the sign-off check. We read the RTL
with Yosys with the check's frontend and passes (``read_slang`` with its
arguments, ``proc -norom``, ``flatten``, ``memory_collect``, ``memory_map``,
``techmap``, ``rename -enumerate``), which gives 37,863 register bits, 211 of
them with generated names. A short script then looked up each RTL bit among
the flop instances of ``1_2_yosys.v``, with the cell suffix (``$_DFFE_PP_``)
removed. That read takes 18.6 GB and 11 minutes, so the script was not kept.
Synthesis ran as ``make synth LEVEL=cmp_partition VARIANT=rn NUM_CORES=3``
(canonicalize 1 min 17 s, synthesis 3 min 56 s, 1.1 GB). Slack is from
OpenSTA on ``1_synth.odb`` at the slow corner, with no wires.

.. list-table::
   :header-rows: 1

   * - figure
     - m8
     - rn
   * - RTL bits with a same-named flop
     - 29,525 of 37,863
     - 36,145 of 37,863
   * - named RTL bits with no same-named flop
     - 8,127
     - 1,507
   * - netlist flops with no same-named RTL bit
     - 7,908
     - 1,243
   * - flops
     - 37,433
     - 37,388
   * - cells
     - 212,078
     - 211,722 (-0.17%)
   * - area (um2)
     - 27,676.7
     - 27,677.9 (+0.005%)
   * - setup slack, synthesized netlist, full and reduced modes (ps)
     - +34.2
     - +33.1
   * - endpoints failing setup
     - 0
     - 0

The worst path is the same in both, into
``u_core.u_meta_client.u_request.out_data``.

In rn every flop of the arrays above has its RTL name and bit number. The
1,507 bits left are the other net names and merged flops listed above, the
largest ``u_enc_base_delta.stage_payload`` (380), ``u_decoder.first_half``
(256), ``u_decoder.sum_word`` (256) and ``u_phy_side.read_in_data`` (128),
and 16 constant flops that synthesis removed (bit 0 of ``entry_start`` and
of the descriptor FIFO's words, which carry it).

Not run
-------

- The sign-off ``rtl`` check itself was not run on rn, so its figures above
  are name counts and not proofs.
- No placement of rn was made. The check judges the placed netlist, so its
  scan swap and repairs were not looked at.
- The top keeps the flow's memory pass. Its own arrays were not counted.
