# Hearne-CMP

Hearne-CMP is an eight-channel inline compression engine for the logic base die of a hybrid-bonded DRAM bandwidth expander, built in ASAP7 at a 1.0 GHz host clock. Each channel partition (`cmp_partition`) takes 32-byte host requests, keeps 64-byte lines compressed 2:1 in 32-byte slots of its own DRAM channel (base-delta or bit-plane encoding), and moves lines that do not fit to a fallback region. The top (`hearne_cmp`) holds the shared metadata cache in eight banks (16 SRAMs), the 8x8 crossbar, the fallback free list (one SRAM) and the register ring master. Eight copies of the hardened partition stand in one row around the top's center column.

![Top t12 routed to GDS: eight partitions around the center column](runs/hearne_cmp_routed.png)

The design is **not signed off**. The RTL has changed since the last routed layout. The partition's counter snapshots run on the free hclk, so counters read behind a closed root gate are current. The channel read path is sized for the PHY read latency that the interface document now states, 32 channel cycles: 32 command entries and 32 read-store entries reserved at issue, which hold the round trip, so the read FIFO stays at 24 beats. The crossbar lets a metadata lookup pass its partition's field writes to other banks, so the workload streams at 2.000 cycles per block at full rate and 2.996 at reduced rate at that latency (runs: Throughput at a DRAM read latency). The partition synthesizes to 245,034 cells in a 171.072 x 388.8 um outline (53.12% at run s18's floorplan), which makes the die 1,569.648 x 394.848 um, 3.98:1. Its run s18 is placed at -21.5 ps in full and reduced, and its tree step leaves -71.7 ps of setup and -15.7 ps of hold, with the channel clock's insertion 453.5 ps against 420 and hclk skew 62.4 ps (placement parasitics). Its global route keeps 181 overflow over the read store and reads -496.6 ps before its repair and -71.5 ps after the design and setup repairs, and the hold repair was stopped by the landing (runs: Partition run s18). No layout of the present sources has been routed in detail, and no sign-off run has judged one. The top with the new crossbar synthesizes to 80,018 cells against 51,000 allowed, and its global placement diverges, at both step ceilings tried and on the new die (runs: Top t17 and t18, Top t19), so the present top has no placement. The partition's last whole sign-off run was the third, on s10 (SIGNOFF FAIL), and the top's whole sign-off run on t12 was stopped after 14 minutes (runs: Partition, third sign-off run; Top, sign-off on t12 and flat timing). The bench figures come from the landing's bench (`signoff run --only lock,design,bench`); each flow figure names its run in `runs/README.rst`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| full-rate throughput, cycles per 64-byte block, at a PHY read latency of 32 channel cycles | 2.0 | 2.000 writing, 2.000 reading; writes hold 2.0 at every even latency from 16 to 48, reads up to 46 but for one lost cycle at 28 (local builds) | bench `+test=workload`; runs: Throughput at a DRAM read latency |
| reduced-rate throughput, same latency | 3.0 | 2.945 writing, 2.996 reading; reads hold 3.0 up to a latency of 40 | bench `+test=reduced` |
| random tag-changing writes | about 3 (stated limit) | 3.828 on the present RTL (crossbar that keeps order per bank); 4.102 before it; 4.148 with the partition's third round alone, 4.035 with the top's second round alone, 4.129 before them | bench `+test=random` |
| metadata lookup, hit, port to port | 9 hclk | 7 hclk by construction of the crossbar and bank pipeline; not measured, since the lookup is not visible at the top's ports and no bank unit test exists | -- |
| live clock switches per partition | 200, no pulse under 450 ps, nothing lost | 200, passed | bench `+test=switch` (mux pulse and enable assertions, with the slow clock drifting through every phase offset) |
| resets alone and together, mid-traffic | no loss, memory zero after `hrst_n` | passed | bench `+test=resets` |
| line and branch coverage | 90% | 99.45% of lines and 98.13% of branches at the top, 99.38% and 98.05% at the partition, on the present RTL | `signoff run --only coverage` in CI |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 26 of 30 and 15 of 20, partition 28 of 30 and 16 of 20 on the present RTL (simulation alone: the proofs stopped for memory under an 8 GB limit, so no survivor was tried for equivalence); the survivors are listed in the run record | `signoff run --only mutants` in CI (`signoff/hearne_cmp_ci.toml`) and `signoff/cmp_partition.toml`; runs: Throughput at a DRAM read latency, Mutants |
| die outline | about 4:1, partitions in one row, channels at most 12 um | 1,569.648 x 394.848 um, 3.98:1, from the 171.072 x 388.8 um partition (53.12% at partition run s18's floorplan); channels 10.08 um | `make check-floorplan` (`die_ratio`, fails outside 3.8 to 4.2) |
| partition cells | 26,000 planned, 78,000 allowed | 245,034 synthesized and 239,280 placed on the present RTL and outline (run s18); 245,034 and 240,102 in the 153.792 x 432.0 um outline before it (run s16, the read FIFO back to 24 beats); 275,062 synthesized and 269,871 placed on the present RTL (run s15, the read path sized for a 32-cycle PHY read latency); 211,722 synthesized and 203,630 placed before it (run s10, arrays mapped word by word); 209,861 synthesized on the present RTL before that, 201,726 placed on commit 806d849; 211,688 and 203,911 on the RTL of a869188 (run r6); 208,255 and 200,758 on the RTL of 36355a6 (run r2) | `make synth`; runs: partition RTL timing, Partition run r6 |
| top cells (own logic) | 17,000 planned, 51,000 allowed | 80,018 synthesized (`make ci-synth-top`) on the present RTL, with the crossbar that keeps order per bank; 57,772 before it, with a relay stage of 520 flops on the banks' fill words; 72,818 placed on commit 0481255; 53,955 and 66,480 on the RTL of 36355a6 (4 hazard entries) | runs: Throughput at a DRAM read latency; top RTL timing, second round |
| `HAZARD_ENTRIES` | 2 to 8 | 4: at 2 the top is smallest (38,077 cells) but the full-rate workload reaches only 2.070 | runs: throughput |
| placed setup at SS | within 50 ps of the period | partition run s18 (present RTL, flow and outline) -21.5 ps (TNS -142.0 ps) in full and reduced and +389.0 ps in shift, -71.7 ps at the tree step after its hold repair (placement parasitics), -496.6 ps at global route before its repair and -71.5 ps after its design and setup repairs (global-route parasitics). Earlier, partition run s16 (present RTL, the 153.792 x 432.0 um outline) -4.8 ps (TNS -42.6 ps) in full, -2.4 ps in reduced and +391.2 ps in shift, -63.2 ps after the tree's repair (placement parasitics); the top is not met. Earlier, partition run s14 (present RTL and flow, from synthesis) -1.2 ps (TNS -1.8 ps) in full and reduced and +391.5 ps in shift, -32.6 ps after the tree's repair and -40.2 ps after the repair at global route (global-route parasitics); top t14 on s14's tree-step views -60.5 ps in full and reduced, -38.0 ps after the tree's repair, -10.9 ps after the repair at global route (estimate). Earlier: partition run s12 (s11's placement with the setup repair after placement) -14.5 ps (TNS -72.8 ps) in full and reduced and +391.5 ps in shift; top t13 -112.8 ps in full (top registers -70.6 ps, channel inputs through s10's routed view), -173.3 ps in reduced on the cross-rate bound, shift failing on the views' arcs. Before the repair: partition run s10 (present RTL and flow) -216.4 ps (TNS -31.0 ns full; -216.4 ps and -23.1 ns reduced), then -85.6 ps after the tree's repair and -98.9 ps after the repair at global route (global-route parasitics); top t12 on s10's tree views (centre-column fixes) -120.7 ps (TNS -1.7 ns full), -47.9 ps after the tree's repair and -64.9 ps after the repair at global route, estimate; top t11 on the same views -86.1 ps (TNS -3.7 ns full), -118.5 ps after the tree's repair, estimate. Earlier: partition -239.5 ps (TNS -48.1 ns full; -228.0 ps and -32.5 ns reduced) on the landed RTL, against -415.0 ps and -60.2 ns on run r6's placement of a869188 and -1,167 ns on the frozen RTL; 806d849 read -376.8 ps and -35.3 ns, the host accept decision. Top -56.9 ps (TNS -0.42 ns full, -6.6 ns reduced, against -231.6 ps and -24.9 ns on a869188) on the landed RTL with the fill relays placed by `flow/hearne_cmp/relay.tcl`, on r4's views, estimate. Top t10 on partition run m8's tree views: -86.9 ps (TNS -2.7 ns), estimate. The partition's host-corner blockage and port buffers at their pins (placement n10, from n9's global placement): -239.9 ps (TNS -40.5 ns full, -218.7 ps reduced). Shift passes at the partition (+390.5 ps) and fails at the top (-5,657 ps) only on the partition views' functional arcs (runs: top RTL timing, second round). Partition run r6 (RTL of a869188): -415.0 ps placed, -61.8 ps after the tree's repair, -66.5 ps after the repair at global route (global-route parasitics); top t6 on r6's tree views: -296.9 ps placed, -697.4 ps at global route, estimate | runs: partition RTL timing, top RTL timing, Partition run r6, Top t6, Partition run m8, Top t10 |
| routed timing, partition | met in every mode at SS, TT and FF | not met. Run s13's route (five capped iterations, 3,077 router violations), the flow's extraction, one corner and mode a session: setup -402.8 ps at SS in full (2,094 endpoints) and reduced, +18.8 ps at FF; hold +16.3 ps (SS) and +9.7 ps (FF); shift setup +81.0 ps and hold -13.6 ps at SS (5 endpoints). Before: not met. Sign-off on run s10's route (third sign-off run): setup -331.4 ps at SS (943 endpoints), -57.3 ps at TT, output setup -112.8 ps at SS and -20.5 ps at FF, hold met in full and reduced at every corner, hold -199.4 ps in shift at SS (193 endpoints) and output hold -91.3 ps there. Our sessions on the same layout, run s10's route (present RTL, five capped iterations, 3,051 router violations), the flow's own extraction, one corner a session: full mode setup -331.4 ps at SS (1,167 endpoints) and -20.5 ps at FF, hold +11.9 ps (SS) and +3.5 ps (FF); shift setup +75.3 ps (SS), hold +32.0 (SS) and +5.9 ps (FF). Sign-off on r2's two-iteration route (27,885 router violations): setup -1.816 ns (SS), output setup -159 ps, hold -448 ps (SS) and -266 ps (FF) on the channel inputs, slew on 8,822 pins; in shift, setup -68.5 ps, hold -387 ps and output hold -318 ps (SS). Run r4's route (177 router violations), flow's own extraction, one corner a session: setup -2,900.8 ps at SS on 11,067 endpoints (unbuffered long routes), hold -27.0 ps (FF) and -373.8 ps in shift (SS), channel inputs meet hold at both corners | the partition's second sign-off run; runs: r4 |
| hold at FF | met | partition run s13's route: +9.7 ps in full, reduced and shift at FF (flow's extraction), -13.6 ps in shift at SS; flat, top t12 with partition s10: -111.0 ps across the boundary on the banks' fill relays (the top's clock about 250 ps after the partitions' flops). Earlier: partition s10, sign-off: met in full and reduced at every corner, -199.4 ps in shift at SS; top t12 routed: -57.1 ps at FF (174 endpoints, the banks' fill relays), the flow's extraction. Earlier: partition run s10's route: +3.5 ps (full) and +5.9 ps (shift) at FF, +11.9 and +32.0 ps at SS in our one-corner sessions on the flow's extraction, but sign-off's timing group reads hold -199.4 ps in shift at SS (193 endpoints) and output hold -91.3 ps there; top t12 -12.3 ps on one endpoint after its repair at global route, estimate. Earlier: partition run r4's tree step (r2's placement, placement parasitics, one corner a session): -8.5 ps on 14 free-list port registers, channel inputs +24.1 ps (fast) and +71.4 ps (slow) with 1,158 delay cells, setup -52.7 ps at SS; -311.0 ps in shift (fast) on the ring-to-hclk capture paths, which the tree step does not repair; r2's routed layout, not repaired, reads -266 ps at FF on its channel inputs in sign-off; top -8.8 ps after its tree's repair with the 1,048 channel input pins left to the partition, estimate on r2's tree views | runs: r4, top with its tree, second sign-off run |
| hclk skew in a partition | 80 ps | 62.4 ps (slow) and 66.4 ps (fast) on run s18's tree step (placement parasitics); 71.1 ps (slow) and 67.7 ps (fast) on run s16's tree step (placement parasitics); 115.0 ps (slow) and 99.8 ps (fast) on run s14's tree step (placement parasitics; about 20 free-branch registers of the clock control 60 to 90 ps late), about 61 ps in our estimate on its global route's parasitics; 46.7 ps (slow) and 46.6 ps (fast) on run s13's route, the flow's extraction; 60.7 ps (slow) and 67.2 ps (fast) on run s12's tree step (placement parasitics, not routed); 157.4 ps (slow) and 127.2 ps (fast) on run s10's route, the flow's own extraction; 112.2 ps (slow) and 94.6 ps (fast) on its tree step (placement parasitics); 127.7 ps (slow) with the root cells held together (trial ck1, tree only); 94.1 ps (slow) and 70.1 ps (fast) on run r4's route, the flow's own extraction; 113.7 ps (slow) and 83.8 ps (fast) on run r2's two-iteration route, extracted; 79.9 and 72.5 ps with the free branch balanced by `flow/cmp_partition/tree.tcl` on the same placement (tree only, placement parasitics, not in r2's layout) | `scripts/measure/clock_skew.tcl`; runs: first sign-off run; runs: r4 |
| insertion delay | hclk 600 ps port to flop, channel clock 420 ps | partition run s18's tree step (placement parasitics, slow): hclk 521.5 ps against its 320 ps share, channel clock 453.5 ps (ch_fast) and 452.1 ps (ch_slow) against 420, its sinks spread over the wider partition; partition run s16's tree step (placement parasitics, slow): hclk 519.6 ps against its 320 ps share, channel clock 426.6 ps (ch_fast) and 425.0 ps (ch_slow) against 420; partition run s14's tree step (placement parasitics, slow): hclk 538.4 ps against its 320 ps share; partition run s13's route (flow's extraction, slow, full and reduced): hclk 439.9 ps against its 320 ps share, channel clock 377.5 ps, within 420; partition run s12's tree step (placement parasitics, slow): hclk 476.8 ps against its 320 ps share, channel clock 398.0 ps, within 420; top t12 routed: 1,259.4 ps to the latest top register, the flow's extraction; partition run s10's route (the flow's own extraction, slow): hclk 574.8 ps against its 320 ps share, channel clock 421.1 ps (ch_fast) and 418.0 ps (ch_slow); its tree step (placement parasitics, slow): hclk 561.0 ps against its 320 ps share, channel clock 461.8 ps; trial ck1 (m8's placement, root cells held together by `trunk.tcl`): hclk 516.6 ps, channel clock 409.3 ps, within 420; partition run r4 (route, flow's extraction, slow): hclk 531.6 ps against its 320 ps share, channel clock within 420 ps; r2: hclk 535.1 ps against its 320 ps share, channel 450.0 ps (r2's route, extracted, slow); top to the latest partition flop about 1,075 ps on r2's tree views, estimate | `scripts/measure/insertion.tcl`; runs: first sign-off run, top on the spread pins; runs: r4 |
| clock-pin slew | SDC limit 100 ps | 147.8 ps (slow, 37 pins) and 154.9 ps (fast, 40 pins) on run s18's tree step, on the free hclk branch of the register block (placement parasitics); 126.2 ps (slow, 18 pins) on run s14's tree step, on the free hclk branch (placement parasitics); met on run s13's route in every mode: 96.4 ps (slow) and 65.0 ps (fast; 81.9 ps in shift), the flow's extraction; 166.9 ps (slow, 5 pins) on run s12's tree step; 232.0 ps (slow, 51 pins) on top t12's route, the flow's extraction; 339.1 ps (slow, 3 pins) and 328.1 ps (fast, 1 pin) at one leaf buffer of the free hclk branch on run s10's route, the flow's own extraction, full mode; 133.0 ps (slow, 13 pins) and 137.1 ps (fast, 12 pins) on run r4's route, the flow's extraction, full mode; 194.4 ps (slow, 76 pins) and 199.3 ps (fast, 73 pins) on the free hclk branch of r2's route, extracted; 127.4 ps on 13 pins with the free branch balanced (tree only) | `scripts/measure/clock_slew.tcl` |
| SLVT share | 25% per level | 0.73% of the partition's 229,575 cells on run s13's route; 0.58% of the partition's 222,469 cells on run r4's route; 0.51% of the partition's 204,339 cells on r2's route | `scripts/measure/slvt_share.tcl` |
| idle power | 15% of full-rate load | 8.08% of the block's load (one partition 5.01%, the top's own logic 90.87% with its clock tree never gated) on run r4's routed partition and the top of the first capped route, the script's own extraction, typical corner; 6.47% earlier on placed netlists | `scripts/power/run`; runs: idle power |
| scan shift with PHY clocks low (R8) | every chain | 8 of 8 chains shift on run r4's routed partition and 10 of 10 on the top of the first capped route (partitions as shift cones); both runs fail their comparison with the partition's stitcher lines, since the placement log of r4's chains is not kept | `tests/scan/run`; runs: scan shift |
| four-state reset check | no unknown control output | 30 of 30 | `tests/reset_x/run` |
| static IR drop | 1.0% partition, 2.0% top | top t12's route: 1.46% (VDD) and 1.60% (VSS) in the flow's final report (its default activity and feed); partition s10, third sign-off run: 0.32% (VDD) and 0.34% (VSS), fed over its M5 pin shapes; partition run s10's route: 0.45% (VDD) and 0.55% (VSS) in the flow's final report (its default activity and feed, not sign-off's check); partition 0.26% (VDD) and 0.28% (VSS) on r2's two-iteration route, at the workload's power, fed over its M5 pin shapes; top 3.65% (VDD) and 3.93% (VSS) at 108.1 mW, fed at its 1,296 bond points, on the top of the first capped route (worst in the centre column); the present grid, put in place of that route's, reads 1.18% (VDD) and 1.20% (VSS) at the same power in our own check, estimate, with no layout built on it yet | the partition's second sign-off run; `signoff run --only power,ir` on the top (runs: Top, first sign-off checks); `scripts/measure/ir_drop.tcl` (runs: Top, power grid) |
| DRC, LVS, antennas | clean | partition run s13: 3,077 router violations after five capped iterations (2,629 in one patch at the east end of the channel read pins), LVS 94 shorts (sign-off's check with --only); partition run s10, third sign-off run: DRC 143 markers in 8 rules in the 112 of 560 windows checked, all beside the channel pin row, LVS 172 shorts; top t12: 35 router violations after five capped iterations, all in the centre column, no sign-off check; partition (r2's two-iteration route): DRC fails 7 rules in 112 of 560 windows, LVS 1,595 shorts, the router's rules 3,502 shorts, antennas not judged (the kit has no antenna rules); partition run r4: 177 router violations after five iterations (the router's own count; no sign-off run yet); top not checked (its first GDS comes from a route capped at two iterations, 3,178 router violations); top t10 (present RTL, m8's views): 4,538 router violations after three capped iterations, all but two in the centre column; partition run s10 (present RTL): 3,051 router violations after five capped iterations (877 shorts), 2,252 beside the channel pins, no sign-off DRC or LVS yet | the partition's second sign-off run; runs: r4, Top, a first detailed route |

Figures on a placed or partly built database are estimates, and so is everything at the top, which rests on the partition's views and the typical-only SRAM models. What is open, with its figure, is listed in `signoff/pending`; the project's own measurements stand there under keys without a colon. The run table and the record of each run are in `runs/`.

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

It runs four lanes side by side on 8 threads (`NUM_CORES`). The first runs the testbench and mutants at the top (`signoff run signoff/hearne_cmp_ci.toml --only lock,design,bench,mutants`). The second runs the other function checks one after another: `--only lock,design,bench` at the partition, the four-state reset check, the encoding unit test and `--only coverage` at both levels. The third synthesizes the top with the partition as a black box. The fourth takes the partition through global placement, then checks the placed database against its constraints, macros, supplies and plan, runs early sign-off on it, and writes the views that early sign-off of the synthesized top reads. It prints a pass and fail count with its time. `signoff/hearne_cmp_ci.toml` is the top's configuration (`signoff/hearne_cmp.common.toml` with the locked limits) at the tools' usual time-outs (patience 1), where `signoff/hearne_cmp.toml` gives them four times as long. At the top the mutant proofs (two Yosys processes of up to 37 GB) decided no mutant in any recorded run (runs: Mutants), and the CI of commit a869188 spent most of its 4,642 s in them. At patience 1 they are stopped at a quarter of the time, and a proof that does not end leaves its mutant a survivor, so CI can only catch fewer mutants than the sign-off run. The CI of commit ad62432, with the function checks still in one lane, passed in 1,793 s; `.ci/run` on a clean clone of 8d44dd9, with the split, passed 13 of 13 in 1,389 s, most of it in the top's mutant step (1,330 s). That CI run failed one step, the partition's placement check, on the registered `part_id` strap, an endpoint that OpenSTA lists as unconstrained although the SDC's max-delay bound times it (runs: CI check through global placement).

Other targets: `make synth`, `make place`, `make cts`, `make route` and `make finish` with `LEVEL=cmp_partition` or `LEVEL=hearne_cmp`, `make eco VARIANT=...` (the partition's hold repair in the shift mode and further router passes on a routed variant, written to the variant with `-eco` added, then fill, final report and GDS), `make abstract` (partition views, one session a corner, from the view SDC), `make check-floorplan`, `make measure` (skew, insertion, clock slew, SLVT share and utilization of one level's database, at the partition the shift-mode clock arrivals by domain, and its slack in each mode and corner as the flow's estimate, on sign-off's parasitics, else the flow's `6_final.spef`, else placement), `make measure-flat` (flat timing from sign-off's netlists and parasitics), `make scan-shift`, `make idle-power`, `make picture`, `make picture-routed` (the final GDS's metal layers, whole and a 3 um square), `make model` (Murphi, outside CI), and `make signoff` (every level to GDS, the sign-off command on each level and every own measurement; hours). Make `build/` a link to a folder outside the checkout before a long run. The detailed router runs at `ROUTE_CORES` threads (4 unless given) and the rest of the route stage at `NUM_CORES`. `make route ROUTE_ALLOW_CONGESTION=1` keeps a global route's overflow (ten rip-up rounds) and leaves it to the detailed router, and `DETAILED_ROUTE_END_ITERATION=N` stops the router after iteration N, counted from 0; run s10 ran the same steps as ORFS targets with these settings at 8, 14 and 11 threads (runs: Partition run s10). The partition's router has needed 47 to 82 GB, so this machine routes it only with swap and with nothing else of size beside it.

## RTL freeze

The RTL was frozen at commit 36355a6, the RTL of run r2, with coverage at 99.5% of lines and 98.3% of branches at the top (in CI). From there an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The placed setup reports of runs r2 and r6 (partition) and tops t5 and of their own placements gave the reason for the changes merged since: in the partition the accept decision, command queue, read return, metadata client, merge selects and entries, request matches, byte valid, late pipeline reset, several resets taken off and a distribution of the synchronized hclk reset through eight register copies three edges deep, which makes the hclk domain leave reset three edges later (runs: partition RTL timing, three rounds); at the top the bank fill (with a relay stage on the fill word), response queue, fill port, SRAM port enables, hazard tracker drain choice, crossbar request queues and free-list slots (runs: top RTL timing, two rounds). Layouts r2 to r5 and top t5 come from the RTL of 36355a6, partition run r6 and top t6 from that of a869188; the partition's third round and the top's second round have been placed only. These changes passed the bench and the four-state reset check at both levels. Since then `rtl/clock_mux.sv` has gained an assertion outside synthesis (the two clock enables never on together), for a surviving mutant (runs: Mutants). On the partition's present RTL, sign-off's checks with `--only` on the synthesis and placement of run m8 gave: equivalence of the placed netlist to the synthesized one 5 of 5, gate-level simulation 16 of 16 runs on both netlists, mutants 28 of 30 and 16 of 20 (both bars met; six survivors, listed in runs: Mutants), and the rtl check open with 11,153 of 33,453 registers' next states differing, most of them registers without a partner by name (runs: Partition run m8). On run s10's placement of the same RTL, synthesized with arrays word by word and the RTL's state encoding, the rtl check proves all 37,888 registers (runs: Partition run s10).

## Open items and known weaknesses

- Sign-off's early run on top t14's global route (`--early`, 4 of 4 checks passed: placement, exceptions, constrained, sdc) notes that the hold false path through the partitions' `scan_out` pins in the functional modes (`constraints/hearne_cmp.sdc`, the chain links between partitions) is a false path inside one clock for some links and needs the project's proof or assertion. Its reason is that `scan_en` is 0 in those modes, so no scan flop takes its scan input. Each partition now flags `scan_en` at 1 on an hclk edge outside test mode in simulation (`rtl/cmp_partition.sv`, outside synthesis); the check fires on a 5 ns pulse of `scan_en` in the functional runs and stays quiet in every bench run. It checks the premise in the bench's runs only and is no proof for other stimulus.
- Every build database of the earlier runs was lost with the machine, so the layouts that the figures of runs s10, s13 and t12 describe cannot be checked again; `make` rebuilds every stage from committed files, and runs s14 and t14 are those rebuilds. No detailed route, GDS, view from a routed partition or sign-off output exists for the present landing.
- Run s14's free hclk branch leaves about 20 registers of the clock control (reset synchronizers and fanout) and two of the command queue 60 to 90 ps after the gated registers' mean on placement parasitics, on four leaves behind one group buffer whose net spans about 70 by 90 um; `flow/cmp_partition/tree.tcl` pads earlier leaves but can take back only the head chain's delay buffers, so the skew script reads 115.0 ps at the slow corner on the tree step (runs: Partition run s14). The routed figure is not known. Group buffers taken by distance as well as count (at most four leaf buffers within 40 um) were tried in the tree step on a copy of s14's placement and left the latest leaf later, 132.5 ps after the gated mean against 120.8 ps, so they were not kept: the late registers stand far from the upper nets' drivers (the reset synchronizers at about x = 53, y = 24 um, and a leaf net 86 um tall), and the branch has no faster path to them yet.
- Top t14 is balanced to s14's tree-step views, whose hclk clock-tree paths (236.2 to 346.5 ps fast) run later than a routed partition's (s13: 212.5 to 269.4 ps), so its registers will follow the routed partitions' flops and hold across the boundary will miss again at FF until the top is balanced on the routed views, as on t12.
- Run s13 is the latest route of the present partition RTL, capped at five iterations: 3,077 router violations, 2,629 of them in one patch of about 13 by 12 um at the east end of the channel read pins, where the read FIFO, the scan enable tree and the channel inputs' hold delay lines meet (923 markers name a delay line net); s10's 3,051 stood in the same kind of patch 20 um further west, so spreading the pin rows moved it and did not clear it (runs: Partition run s13). `flow/cmp_partition/floorplan.tcl` now puts a partial blockage of 60% over that corner for the global placer, as it does over the host corner; `make ci-place` passes with it, and no routed run has it yet. Setup at SS on s13 (-402.8 ps, worst `u_chan_seq.u_cmd_queue.lc_rd_data[12]`, then the output `chan_wr_data[22]` at -246.9 ps) was not traced.
- The shift balance of the scan clock's branches (`flow/cmp_partition/shift_balance.tcl`) is in a routed layout for the first time in run s13: shift hold at SS is -13.6 ps on 5 endpoints (s10, sign-off: -199.4 ps), and the channel registers are clocked 40.6 ps before the hclk registers at SS against the script's 30 ps, with the ring registers 1.9 ps before; at FF shift hold is met (+9.7 ps). Its global route's shift session still inserted 3,192 hold buffers (runs: Partition run s13).
- Run s10's hclk port skew fails sign-off's clocks check at one host register (`u_core.u_host_port.u_request.seen`, 114.0 ps against 50 at SS), now a pending row; s13's clocks check is listed in its record.
- Top t12 is balanced to s10's tree-step views, and routed its registers are clocked well after the partitions' flops. Flat timing with every copy's parasitics puts the banks' fill relays about 250 ps after the partitions' flops at FF, and hold across the boundary misses by 111.0 ps there, against -57.1 ps in the top's own session on the routed views; at SS the free list's register into `u_part7` misses setup by 282.8 ps (runs: Top, sign-off on t12 and flat timing). The top's balance (16 SLVT delay stages ahead of its hclk mux and a 15-level BUFx24 tree) must be struck again on the routed partition's views (s13's hclk clock-tree paths are 212.5 to 269.4 ps at FF against s10's 237.5 to 370.8) and judged flat. The rerun of t12's global route on the routed views was stopped when its hold repair spent 2,400 passes on a tag SRAM input; the repair calls are now capped at 3,000 passes, which has not run yet (runs: Top t12). Its 35 router violations in the centre column had no further iteration.
- The tree builder cloned the top's ring clock mux for the eight scan chain end flops at the west edge and left the clone's ring clock input open, which sign-off's structure check found on t12. `flow/hearne_cmp/clones.tcl` joins such inputs to the original's net in the top's tree step; it was tried on a copy of t12's tree only.
- At SS the channel inputs miss setup flat by about 508 ps in every copy: the top's input budget on the channel ports and the partition's input delay line (its hold padding of about 420 ps) together exceed the fast period, and neither level's own check nor sign-off sees it. The two levels' channel budgets have to be set again together.
- Flat timing (`scripts/measure/flat_timing.tcl`) kept only the last SPEF it read until this landing, since OpenSTA 3.1's `read_spef -corner` replaces what an earlier read gave; it had never run on extracted parasitics before, so no earlier figure is affected. It now also applies the partition's own crossing, held-data and lockup exceptions in every copy. The reduced mode at SS and the shift mode were not run flat on the corrected script.
- At the top the cross-rate bound of the channel ports (one fast period between the two channel clocks, for a path that never carries a transfer) fails by 173.3 ps in reduced, because s10's routed view gives the channel inputs a 618.4 ps setup arc; whether the bound should follow the view or become a false path between the clocks is open (runs: Top t13).
- The partition synthesizes to 245,034 cells (32,204 um2, partition run s16) against 26,000 planned and 78,000 allowed; with a 64-beat read FIFO it had 275,062 (run s15), and before the read path was sized for a 32-cycle PHY read latency 211,722. The bulk is storage that the throughput goals need (write-merge entries, the read store and decoded-line slots, the read FIFO and write-beat slots of the channel sequencer), all in flops; the two reductions tried both lost throughput, and the read FIFO and read store are candidates for register-file macros, which have not been tried. The partition's clock budgets (320 ps hclk share, 420 ps channel clock, 60 ps skew share) were set for a 50 x 140 um partition and are missed on this one (171 x 389 um since run s18). The top synthesizes to 53,955 cells against 51,000 allowed, with `HAZARD_ENTRIES` at 4 for the full-rate goal. The crossbar that keeps order per bank takes the top's synthesis (`make ci-synth-top`) from 57,772 to 80,018 cells, and its grant path from 14 to 18 cell stages (412.8 to 174.3 ps of slack without wires); the top has not been placed with it (runs: Throughput at a DRAM read latency).
- Detailed routing of the partition holds about 47 GB resident from a third of its first iteration on, at 4, 8 and 12 threads alike, and needs up to about 82 GB with swap. Run r4 routed alone at 12 threads with a cap of five iterations, given on the command line (2 h 45 min: 112,645, 28,723, 27,016, 1,618 and 177 violations), so its route is not finished; run r2's route had two iterations only (27,885 violations). The router would go on with more iterations, and `make eco` was meant to continue it on the routed database, but its first run failed (runs: Partition, delay-cell lines and a shorter channel clock). Swap files and the kernel's compressed swap cache are machine settings, not part of the repository. Run r6 (RTL of a869188) routed at 11 threads beside other work: 88,934 and 27,749 violations after its first two iterations (46 and 68 minutes), and it was stopped half way through the third before this landing (runs: Partition run r6).
- Hold in the partition is repaired by `flow/cmp_partition/hold.tcl` after the tree's setup repair: a line of LVT HB4xp67 delay cells on each of the 131 channel inputs, sized on slack corrected to one corner a session, then the flow's hold pass on the other endpoints while it gains, then the lines trimmed again; the two BUFx24 that the tree builder puts between each channel clock port and the glitch-free mux are taken out first (`flow/cmp_partition/clock.tcl`), which cuts the worst input's hold need from 477.7 to 421.6 ps. On r2's placement the tree step (run r4, 25 minutes) meets hold on every channel input in one-corner sessions (+24.1 ps fast, +71.4 ps slow) with 1,158 line cells, where run r3's BUFx2 lines took 3,577 and overflowed the global route at the south edge; r4's global route has no overflow (M2 67.9%, M3 74.6%). Left: 14 free-list port registers at up to -8.5 ps at the fast corner, the worst setup at -52.7 ps (hclk outputs to the top), and about 100 capture paths in the shift mode from the register ring into the hclk synchronizers at up to -421.5 ps (slow), since the tree step repairs hold in the full mode only (runs: Partition, delay-cell lines and a shorter channel clock). `make eco` (`flow/cmp_partition/eco.tcl`) is meant as the scripted stage for the shift-mode repair on the routed database, followed by further router passes; its first run on r4 timed the full mode's constraints (the global route hands on a timer-written SDC), and its second, fixed for that, repaired all 102 shift-mode hold misses with 359 cells but its router stopped on pins without access points (DRT-1231), so it does not work yet (runs: Partition, delay-cell lines and a shorter channel clock). From run r5 on, `flow/cmp_partition/grt.tcl` repairs design rules, setup and full-mode hold after the global route. The shift mode cannot be repaired in the same session, since the SDC refuses a second mode there (OpenSTA can neither replace nor unset an input delay that names a reference pin), so `make route` now runs `flow/cmp_partition/grt_shift.tcl` as a session of its own between the global and the detailed route. It puts a buffer ahead of each chain's first flop on `scan_in` (the chains are stitched after the flow buffers its ports, and the repair does not work on a net that a port drives) and repairs hold with placement parasitics, since the route guides carry none. On run r6 it took shift hold from -428.3 ps on 96 endpoints to +15.1 ps in 2 minutes (runs: Partition run r6).
- The top's wires from the far partitions to the centre column leave the partitions' M6 band, the only horizontal layer over the partitions, through the edge strips on M2 and M3: on top t5 the free list's request pointer from `u_part0` spends 1.49 ns in its repeaters and wires, and setup reads -737.6 ps at the global route. The partitions' pins towards the column sit in a band about 140 um tall; spreading them over the partition's height, or a horizontal layer above M7 for these wires, is the next step (runs: Top t5). The top now repairs after its global route (`flow/hearne_cmp/grt.tcl`, hooked into `make route`): on a copy of t10's global route it strikes the hclk balance again on the route's parasitics (the spine to the partitions is far faster routed than placement parasitics rate it) and takes setup from -260.3 to -205.0 ps and hold from -106.1 to +14.2 ps with 2,367 cells in 34 minutes, estimate. What fails setup there is the host inputs, since the top registers, balanced at the fast corner, follow the partitions' flops by 222.2 ps at the slow one, the channel outputs on the partition view's clock-to-output, and 34 SRAM inputs and bank registers that the hold repair pushed to -101.3 ps (runs: Top, repair after global routing).
- The top's global route with its tree keeps 338 overflowing edges (`make grt-overflow`, which leaves out the flow's power recovery, whose incremental route stops on the overflow), most over `u_part4` next to the north strip, where the hclk trunk's delay stages and the tree's hold buffers sit; the last run's stood at the mirror place over `u_part3`. A detailed route capped at two iterations left 3,178 violations, most on M2 and M3 (runs: Top, a first detailed route on the overflowing global route). The north strip needs room for the hold buffers, or the buffers must stay off it. Top t5, on r4's views with the scan controls repaired, keeps 7 overflowing edges, all in the north strip at the channel between `u_part2` and `u_part3`.
- The partition's layout (run r2) comes from the RTL of commit 36355a6 and the tree builder's own tree. The balanced free hclk branch (`flow/cmp_partition/tree.tcl`) came after it, so the next run's tree differs from r2's.
- The top's chains now end on rising-edge flops, and `scan_out` meets in shift at placement (+4,083 ps, ideal clocks). The shift mode still fails at the top (-6,007.5 ps on the partitions' reset and ring inputs) because the partition views carry no `scan_clk` arcs. Both levels now time the channel ports from the clock edge at the pin (design review S9): the top has no channel register, so its budgets count from its pins, and the partition's counted from its own registers until now. The partition must therefore give its channel inputs about 350 ps of hold at the fast corner and launch its outputs some 50 to 180 ps earlier; neither is built yet, and the top's tree leaves the channel inputs out of its hold repair meanwhile.
- Mutants in control logic are caught one above the bar at the top (15 of 20 on the present RTL). Its survivors there are a bit of the channel idle counter's reset value, a channel read-queue entry's old flag, the bank's write-back read term of the data SRAM enable, the ring registers' snapshot end and the metadata client's write-ready condition. None has a better test yet.
- The partition's mutant check on the RTL of 36355a6 now catches 28 of 30 mutants over all modules and 18 of 20 in control logic (its second sign-off run), with the bench's directed carry and borrow cases and the checks at the end of the idle run in test mode. Its survivors are a reset value of one Gray synchronizer stage (15), the rate-change flag in the clock control's rate-pending term (28), the slow-request term of the glitch-free mux (94) and the host port's stream capture (105) (runs: Mutants).
- The bench's two channel clocks keep a fixed phase against each other (three fast periods equal two slow ones), so the live clock switches start from only three phase offsets between them.
- The random-write figure (3.828) is above the stated limit of about 3.
- The top with the per-bank crossbar does not place: its global placement bursts near an overflow of 0.3 in the centre column, at the density penalty's step ceiling of 1.02 that placed the old crossbar (t16) and at 1.01 (runs: Top t17 and t18), and again on the 394.848 um die, with the routability mode (iteration 2,510) and without it (iteration 820) (runs: Top t19). There the column has room and is at the target density in 10 um tiles, and the overflow stalls on lumpiness below 4 um while the penalty rises by at least 1% an iteration, since the placer never lets its ceiling fall below 1.01. Stopping global placement at an overflow of 0.32 ends it before the burst, but the detailed placement and timing that follow have not been run.
- The four-state reset check passes 30 of 30, but Icarus 13 cannot compile five modules (`decoder`, `enc_base_delta`, `enc_bit_plane`, `meta_bank`, `xbar`) as written, so those pass through Yosys first and their unknowns follow Yosys's mux semantics.
- The Murphi models check two hazard entries and the bank's earlier set-based tag-check block; the RTL now runs four entries and blocks by word, which the bench's R5 cases cover but the models do not.
- CI is over its 20-minute aim. The CI of landing 28 (commit 5696d4a) passed in 2,770 s. Since the partition grew to 245,034 cells, the flow lane sets CI's time: in a clean clone of 5696d4a, with an empty HOME and the top's mutant step cut to its bench for this measurement only, 13 of 13 steps passed in 3,166 s beside the partition's route (8 threads) and the top's placement (4 threads). The partition's synthesis, floorplan and global placement took 1,948 s (synthesis 13.4 minutes, of which ABC 8 minutes, and the floorplan's scan flop swap and scan enable tree 2.5 minutes), its views 443 s and the top's early sign-off 775 s, one after another, while the function lane took 1,098 s and the top's bench 205 s. Dropping the mutants would therefore not bring CI near its aim, and they stay in. Earlier, a clean-clone run of 8d44dd9 (a partition of 211,722 cells) took 1,389 s, of which the top's mutant step took 1,330 s. In the recorded mutant runs at the top the proofs decided no mutant (runs: Mutants), so there they cost time and memory only.
- Not run yet: a partition route to the end, a GDS from `make signoff` on a clean checkout, a clean top route and a whole `signoff run` at the top with its verdict (the run on t12 was stopped after 14 minutes, with its first eight checks printed). The top has had sign-off's power, IR drop and part of its timing group only (runs: Top, first sign-off checks on the capped route): IR drop 3.65% and 3.93% against 2.0% in the centre column (1.18% and 1.20% in our own check with the grid redone since, not yet in a layout), the `scan_mode` port net and the scan enable's first level over the slew limit (17.78 and 4.26 ns) because the flow's repair skips nets under case analysis (since repaired after global placement with the constants lifted: 388 to 464 ps at the partitions' `scan_en` pins on top t5's global route, still over 320 ps), and setup -684.5 ps at SS from the far partitions' free-list ports. Flat timing on extracted parasitics and every own measurement at the top with its tree were not run; the scan shift and the idle power have run on the routed partition of r4 and the top of the first capped route (runs: scan shift, idle power).
- Sign-off's `rtl` check passes on run s10's final netlist in the third sign-off run (5 of 5 items), as it did on its placed netlist (all 37,888 registers, functional mode); its main process held about 40 GB for an hour on the placed netlist (runs: Partition run s10; Partition, third sign-off run).
- The top's databases hold the partition master of `flow/hearne_cmp/partition_view.tcl`, without the abstract's M5 obstruction, while sign-off reads the hand-off abstract. Whether a sign-off check compares the two, and whether the detailed router reaches the partitions' M5 pins through `route.tcl`'s openings as it did through the abstract, has not been tried.
- The back-to-back data SRAMs of each pair overlapped by 16 nm, because `flow/hearne_cmp/macros.tcl` snapped each SRAM's x to 0.048 um on its own. The pair's second SRAM now starts on the grid step after the first one's end (32 nm apart); the floorplan stage on the r4 views places all 17 SRAMs with no overlap and their pins on track. Top runs t5 and t6 were placed before this fix.
- The top's grid (runs: Top, power grid) has not been through a global route or the DRC deck. It doubles the M5 straps in the channels and the centre column and adds an M6 pair in the north strip, where top t5's global route already overflowed on M6.
- Before commit f338429, `make measure` and `make measure-flat` would have read placement parasitics even on a routed database, because they looked for `slow.spef` and `fast.spef` while sign-off writes `SS.spef` and `FF.spef`. No earlier figure came from a routed database, so none is affected.