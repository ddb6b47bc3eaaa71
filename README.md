# Hearne-CMP

Hearne-CMP is an eight-channel inline compression engine for the logic base die of a hybrid-bonded DRAM bandwidth expander, built in ASAP7 at a 1.0 GHz host clock. Each channel partition (`cmp_partition`) takes 32-byte host requests, keeps 64-byte lines compressed 2:1 in 32-byte slots of its own DRAM channel (base-delta or bit-plane encoding), and moves lines that do not fit to a fallback region. The top (`hearne_cmp`) holds the shared metadata cache in eight banks (16 SRAMs), the 8x8 crossbar, the fallback free list (one SRAM) and the register ring master. Eight copies of the hardened partition stand in one row around the top's center column.

![Placed top level: eight partitions around the center column](runs/hearne_cmp_placed.png)

The design is **not signed off**. Both levels are synthesized and placed, the partition has a first clock tree, nothing is routed yet, and the partition is eight times its planned size. The bench figures below come from commit 8730a50 (`signoff run --only bench`); the flow figures come from the runs named in `runs/README.rst`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| full-rate throughput, cycles per 64-byte block | 2.0 | 2.598 (missed: write pass) | bench `+test=workload` |
| reduced-rate throughput | 3.0 | 3.418 (missed: write pass) | bench `+test=reduced` |
| random tag-changing writes | about 3 | 4.36 | bench `+test=random` |
| metadata lookup, hit, port to port | 9 hclk | 7 hclk by construction, not observable at the ports | bank unit test, crossbar and bank pipeline |
| live clock switches per partition | 200, no pulse under 450 ps, nothing lost | 200, passed | bench `+test=switch` (mux pulse assertion) |
| resets alone and together, mid-traffic | no loss, memory zero after `hrst_n` | passed | bench `+test=resets` |
| partition cells | 26,000 planned, 78,000 allowed by sign-off | 206,593 placed (33,294 flops) | runs: first placement of the partition |
| top cells (own logic) | 17,000 planned, 51,000 allowed | 45,638 synthesized, 58,887 placed | runs: top placement on the partition's views |
| `HAZARD_ENTRIES` | 2 to 8 | 2 (38,077, 45,607 and 61,134 top cells at 2, 4 and 8) | trial synthesis |
| setup at SS, every mode | met | partition after the clock tree and setup repair: -76.5 ps (full); top on the partition's views: -2,118 ps (full), estimate | runs table: base, clock tree; base, second top |
| hold at FF | met | partition: -64.3 ps before hold repair, which did not finish | runs table: base, clock tree |
| skew, insertion delay, clock slew | 80/100 ps, 600/420 ps | not measured by the project's own scripts yet | -- |
| SLVT share | 25% per level | not measured after repair | -- |
| idle power | 15% of full-rate load | not measured: no routed netlist | -- |
| static IR drop | 1.0% partition, 2.0% top | not measured | -- |
| DRC, LVS, antennas | clean | not run: nothing routed | -- |

What is open, with its figure, is listed in `signoff/pending`. The run table and the record of each run are in `runs/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cmp_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench and the SRAM models (`tb/models/`) |
| `model/` | the Python reference model, the vector generator, the encoding reference and the Murphi models of the metadata protocol |
| `doc/` | specification, interface, encodings, protocol check, design review, integration notes (reStructuredText) |
| `constraints/` | SDC of both levels for the modes `full`, `reduced` and `shift` |
| `flow/` | the Tcl flow per level (setup, floorplan, pins, power grid, scan, clock) on OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `scripts/` | the CI script and the floorplan and scan plan check |
| `tests/` | the encoding unit test, the four-state reset check (`tests/reset_x/run`), and test inputs (`tests/cases/`) |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off: only `SIGNOFF PASS` at both levels counts as signed off. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs the encoding unit test, the testbench and mutants through `signoff run --only lock,design,bench,mutants` at the top and `--only lock,design,bench` at the partition, the partition through global placement with its constraint, macro and supply checks and the plan check, early sign-off on the placed partition and on the synthesized top, and prints a pass and fail count. It takes about an hour on 8 threads, because the partition is large and the mutant check builds the design again; that is well over the 20 minutes that CI aims at.

Other targets: `make synth`, `make place` and `make cts` with `LEVEL=cmp_partition` or `LEVEL=hearne_cmp`, `make abstract` (partition views, one session a corner), `make picture`, `make model` (Murphi, outside CI), and `make signoff` (every level to GDS and the sign-off command; hours). Make `build/` a link to a folder outside the checkout before a long run.

## Open items and known weaknesses

- The partition synthesizes to about 206,000 cells against 26,000 planned (33,000 flops). The bulk is storage for throughput: the write-merge entries, the raw read store and the decoded-line ring in the host core, and the read FIFO and write-beat store of the channel sequencer. The die follows the measured size (1,431 x 351.6 um against the plan's 572 x 146 um).
- Throughput misses both goals in the write pass (2.598 and 3.418 cycles per block). Reads meet 2.0 and 3.0.
- The mutant check cannot start: on the RTL as Yosys reads it, `+test=directed` reads two lines as zero that Verilator returns correctly. One cause of this kind (a variable-offset write into an array element in `meta_client`) was found and fixed; the second is not found yet. Gate-level simulation has not been run and may show the same difference.
- In reduced mode the top's early check finds the channel ports of the partition's views clocked by `ch_fast_clk`, because the views are written in the full mode.
- The CI placement check skips scan `SI` endpoints in the functional modes and leaves the shift mode's unconstrained endpoints to sign-off's early check, because OpenSTA passes no clock through a root gate held open by its test enable. The eight `SI` endpoints fed from `scan_in` have no clock in the functional modes.
- One script, `scripts/check_plan.tcl`, holds a placed database to the floorplan and scan targets, in CI and through `make check-floorplan`.
- The four-state reset check (`tests/reset_x/run`, Icarus) passes 30 of 30, but Icarus 13 cannot compile five modules (`decoder`, `enc_base_delta`, `enc_bit_plane`, `meta_bank`, `xbar`) as written, so those pass through Yosys first and their unknowns follow Yosys's mux semantics. It is not yet in CI.
- Not run yet: routing, the full `signoff run` at either level, gate-level simulation, coverage, flat timing, the scan shift simulation, skew, insertion delay, SLVT share, idle power and IR drop scripts, and a four-state reset check on the RTL as written.
