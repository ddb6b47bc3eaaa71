Scan shift simulation of both levels
====================================

``tests/scan/run`` shifts a pattern through every scan chain of a netlist
written from a placed or routed database, with ``ch_fast_clk`` and
``ch_slow_clk`` held low, and compares what comes out at ``scan_out`` after
exactly the chain's length. This closes design review R8 for the databases
named below: the glitch-free mux's flops are outside the chains and the root
gates pass ``scan_clk`` on ``scan_en``, so every chain shifts with the PHY
clocks quiet. ``hclk`` and ``ring_clk`` are held low as well.

How the check works
-------------------

- ``scripts/scan_netlist.tcl`` reads the database and writes its netlist.
  Cells without a signal pin (taps, fillers, decaps) are left out, and cells
  that share their name with a net are renamed (see Weaknesses).
- Cell models come from the kit's Liberty through Yosys ``read_liberty``. The
  clock gate's statetable gives Yosys no function, so ``ICG`` cells get the
  hand-written model in ``tests/scan/cells/icg_model.v``.
- ``tests/scan/chains.py`` traces each chain in the netlist from
  ``scan_in[i]`` through buffers to ``SI`` of the next ``SDFH``, from its
  ``QN`` onwards, through the lockup latches to ``scan_out[i]``. A cut, a
  fork, a loop or a chain that ends on the wrong port fails the chain. The
  flop counts of the level's own chains must equal the stitcher's lines in
  the global placement log, and the latch count its total. At the top, a
  chain through ``u_part0`` to ``u_part7`` counts each partition's chain.
- The testbench holds every reset low for 60 ns (the longest minimum, that of
  ``ring_rst_n``) with ``scan_mode`` at 1 and ``scan_clk`` running, releases
  them, sets ``scan_en`` and shifts a walking one, zeros until it has passed
  the chain, and then as many random bits as the chain is long. Every bit that
  comes out from the walking one to the last random bit is compared.
  ``SDFH`` has only ``QN``, so each flop inverts and the stitcher does not
  compensate. A chain with an odd number of flops returns the pattern
  inverted, which the trace supplies.
- Verilator 5.046 builds both levels (``-j 3``, C++ at ``-O0``). It models
  two states, so every variable starts random (``--x-initial unique`` and
  ``+verilator+rand+reset+2``), and a bit that no shift reaches comes out
  random and fails.

The top's simulation reads the shift cone of the partition netlist for each
``u_part`` instance (``tests/scan/shift_cone.py``). The cone keeps every cell
that drives ``SI``, ``SE`` or ``CLK`` of a scan flop and every input of the
other sequential cells, and ties ``D`` of each scan flop low. While ``SE`` is
1 the ``SDFH`` output depends on ``SI`` alone, so the chains, the clock paths
through the glitch-free mux, scan mux and root gate, and the scan enable tree
are simulated cell for cell. A flop whose ``SE`` is not 1 loads 0 and fails
its chain. The top's own netlist is read whole.

Databases
---------

.. list-table::
   :header-rows: 1

   * - level
     - database
     - stitcher lines
   * - ``cmp_partition``
     - placed partition from the RTL before the last synthesis (``3_place.odb``, 33,243 scan flops)
     - from that run's global placement log
   * - ``hearne_cmp``
     - placed top on the partition's views (``3_place.odb``, 7,649 scan flops)
     - from that run's global placement log

The partition's placement was running again from newer RTL while this was
done, and its log already held the new run's lines (4,147 and 4,148 flops a
chain), which failed the comparison with the older database as they should.
The older run's nine stitcher lines were taken from the log before it was
rewritten and passed with ``--partition-log``.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - flops
     - lockup latches
     - buffers on links
     - output
   * - ``cmp_partition``
     - 0, 1, 3, 4, 6
     - 4,155
     - 1 (chain 1: 2)
     - 0 to 2
     - inverted
   * - ``cmp_partition``
     - 2, 5, 7
     - 4,156
     - 1 (chain 7: 2)
     - 0 to 5
     - true
   * - ``hearne_cmp``
     - 0, 1, 3, 4, 6
     - 33,240
     - 8 (chain 1: 16)
     - 7 to 29
     - true
   * - ``hearne_cmp``
     - 2, 5, 7
     - 33,248
     - 8 (chain 7: 16)
     - 13 to 51
     - true
   * - ``hearne_cmp``
     - 8
     - 3,824
     - 1
     - 37
     - true
   * - ``hearne_cmp``
     - 9
     - 3,825
     - 2
     - 23
     - inverted

The partition keeps 24 flops off the chains (18 in the reset synchronizers
with asynchronous clear, 6 in the glitch-free mux) and the top keeps 8 (its
reset synchronizers).

Results
-------

RESULTS_TABLE

Failures seen
-------------

FAILURES

Run times
---------

RUNTIMES

Not run
-------

- Capture. No cycle with ``scan_en`` at 0 after a shift is simulated, so the
  functional paths into the scan flops are not exercised by this check.
- ATPG and fault coverage, which are outside the project's scope.
- Timing. The simulation has no delays, so hold on chain links and the lockup
  latches' timing rest on the shift mode of sign-off.
- A four-state simulator. Verilator has no unknown value, so the testbench's
  check for unknowns at ``scan_out`` never fires here, and random start
  values stand in for them.
- The full partition netlist inside the top (see Results), and the routed
  databases of either level.

Weaknesses
----------

WEAKNESSES
