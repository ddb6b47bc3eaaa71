Top: clock balance of the top registers at both corners
=========================================================

The top registers and SRAMs get their hclk through a chain of delay stages
in front of the hclk scan mux, which ``clock.tcl`` sizes so that their mean
arrival meets the mean arrival at the partitions' flops at the fast corner.
On t10's global route after ``grt.tcl`` (runs: Top, repair after global
routing) the top registers then followed the flops by 13.4 ps at the fast
corner and 215.7 ps at the slow one. The host input budgets count from the
top registers' mean arrival, so the slow gap is what failed setup on the
2,262 host inputs (worst ``u_part7/host_req_data[114]``, -204.7 ps).

Cause
-----

We split both paths from the trunk root (``hclk_trunk_root/Y``, where they
part) into cells and wire at each corner, on t10's repaired global route
with m8's tree views and global-route parasitics. The top side is the mean
over the 9,989 top clock pins, the partition side the mean over the eight
partition pins plus the view's mean clock tree path.

.. list-table::
   :header-rows: 1

   * - from the trunk root (ps)
     - fast, early
     - slow, late
     - slow / fast
   * - delay chain, 26 BUFx4
     - 367.3
     - 718.0
     - 1.95
   * - scan mux (AO22x2, RVT)
     - 20.3
     - 50.3
     - 2.48
   * - top tree cells, 13 levels of BUFx24
     - 226.9
     - 421.7
     - 1.86
   * - top wire
     - 81.6
     - 98.4
     - 1.21
   * - top registers
     - 696.1
     - 1,288.4
     - 1.85
   * - spine, tap and pad cells to the partition pins
     - 149.8
     - 288.6
     - 1.93
   * - wire to the partition pins
     - 62.7
     - 72.8
     - 1.16
   * - view's clock tree path (m8)
     - 470.1
     - 711.4
     - 1.51
   * - partition flops
     - 682.6
     - 1,072.8
     - 1.57

Every cell and wire of the top carries the constraints' 5% derates (late
1.05, early 0.95), which alone scale the ratio by 1.105. The view's clock
tree path sits inside its check arcs and is not derated, and it holds the
partition's own wire, estimated with placement parasitics in m8's tree
step. So the view slows by 1.51 times from the fast to the slow corner,
while the top's delay stages slow by 1.95 times. A balance at the fast
corner leaves about the view's latency times the difference of the ratios
at the slow corner, 470 x (1.95 - 1.51) = 207 ps, against the 202 ps
measured. The wire on the top's side is too short to matter, and the trunk
before the root is common to both.

No stage count can meet both corners with these cells. Taking stages out
until the two gaps cancel moves the host inputs' setup miss into hold at the
fast corner: on t11's tree step (table below) the host inputs missed hold
by 50.0 ps on 701 endpoints. The hold repair's cells (BUFx2, HB4xp67)
slow by 2.05 to 2.10 times from the fast to the slow corner, so mending
that hold would cost the host inputs more setup than the balance gained.
The host inputs' hold at the slow corner also falls with the slow gap.

Fix
---

The delay stages are now SLVT BUFx24 cells, which slow by 1.65 times
(13.6 ps a stage fast, 22.4 ps slow, measured in the chain) against 1.93
times for BUFx4, and the balance stays at the fast corner, so the host
inputs keep their hold there. Among the platform's buffers and delay cells
the SLVT BUFx24 has the lowest ratio in a chain (the libraries give 1.89 for
the LVT BUFx24, 2.05 for HB4xp67). They are the only SLVT cells placed ahead
of the repairs, 18 cells on t11, against the 25% share. ``clock.tcl`` and
``grt.tcl`` now print both corners' gaps, and ``grt.tcl`` adds SLVT stages
where it adds any. The gap arithmetic moved to ``trunk.tcl``, which both
scripts source.

``clock.tcl`` in t11's tree step (t11's ``3_place.odb`` and s10's views,
the flow's ``do-4_1_cts`` at 2 threads, stopped after the balance)::

    clock: round 0, top registers after the partition flops by -235.3 ps (fast) and -300.3 ps (slow), 0 stages of 20.0 ps (fast)
    clock: round 1, top registers after the partition flops by -89.1 ps (fast) and -60.3 ps (slow), 11 stages of 13.4 ps (fast)
    clock: round 2, top registers after the partition flops by 4.1 ps (fast) and 92.9 ps (slow), 18 stages of 13.4 ps (fast)

Results
-------

t11's tree step, before its repairs, in the step's own session (M5 values
for clock wires). Before is the old balance with BUFx4 and after the new
``clock.tcl`` above. The two right-hand columns are the alternative of
cancelling the two gaps, set from the old chain in the same session.

.. list-table::
   :header-rows: 1

   * - t11 tree step
     - BUFx4, fast (before)
     - SLVT, fast (after)
     - BUFx4, gaps cancel
     - SLVT, gaps cancel
   * - stages
     - 18
     - 18
     - 14
     - 15
   * - gap, fast corner
     - +10.6 ps
     - +4.1 ps
     - -47.7 ps
     - -33.2 ps
   * - gap, slow corner
     - +174.0 ps
     - +92.9 ps
     - +60.2 ps
     - +30.9 ps
   * - host input setup (slow)
     - -145.5 ps (8)
     - -64.7 ps (8)
     - -31.7 ps (8)
     - -2.9 ps (1)
   * - host input hold (fast)
     - +8.3 ps
     - +1.6 ps
     - -50.0 ps (701)
     - -36.0 ps (270)
   * - host input hold (slow)
     - +183.8 ps
     - +111.1 ps
     - +82.0 ps
     - +55.4 ps

t11's 8 failing host inputs are ``host_rsp_ready`` pins (worst on
``u_part6``), whose view arc is the longest. The paths between the top
registers and the partitions' ``meta_``, ``mfill_`` and ``free_`` ports
move with the slow gap as well: from the top into the partitions setup went
from -134.9 ps (97 endpoints) to -54.0 ps (4), from the partitions into the
top setup from -76.3 ps (4) to -148.7 ps (19) and slow-corner hold from
-110.0 ps (287) to -29.1 ps (15), all before the step's repairs.

On t10's repaired global route (global-route parasitics, m8's views) the
26 stages were given the SLVT BUFx24 master in place, on the same route.
The fast gap then fell within half a stage of the balance, so ``grt.tcl``
would have left the count alone.

.. list-table::
   :header-rows: 1

   * - t10 global route after grt.tcl
     - BUFx4 (before)
     - SLVT BUFx24 (after)
   * - stage, fast and slow
     - 14.4 and 27.9 ps
     - 13.8 and 22.6 ps
   * - gap, fast corner
     - +13.4 ps
     - -4.9 ps
   * - gap, slow corner
     - +215.7 ps
     - +69.2 ps
   * - host input setup (slow)
     - -204.7 ps (2,262)
     - -58.5 ps (36)
   * - host input hold (fast)
     - +23.6 ps
     - +5.1 ps
   * - host input hold (slow)
     - +163.3 ps
     - +31.3 ps
   * - top into partitions, setup (slow) and hold (fast)
     - +0.8 and +16.0 ps
     - +147.2 and -2.4 ps (3)
   * - partitions into top, setup (slow) and hold (slow)
     - +144.4 and +14.9 ps
     - +12.5 and +161.3 ps

So the change costs the host inputs 18.5 ps of hold at the fast corner on
the route (6.7 ps on t11's tree step), all of it the fast gap moving by
less than a stage, and gains them 146 ps of setup. Note that the host
inputs cannot meet setup and hold at the slow corner together on t10's
route: with no slow gap their setup would read about +11 ps and their slow
hold about -38 ps, since the view's arcs and the pins' skew (459.6 to
547.0 ps at the slow corner) leave them a window of about -27 ps. The
remaining setup miss is therefore not the top's balance alone.

What was not run
----------------

- The tree step's repairs and the global route were not run with the new
  chain, so the route figures come from t10's stages given the SLVT master
  in place, not from a balance struck on them, and no repair followed.
- Cancelling the two gaps on the route was tried in ``grt.tcl``'s way
  (five stages taken out, incremental global route) in a fresh session of
  the copied database. It read 27.4 ps a stage and gaps of 248 and 891 ps,
  which we did not diagnose, so the route figures of that alternative are
  missing. ``grt.tcl``'s path that adds stages has still not run.
- No detailed route or extraction; every figure rests on the partition's
  tree views (placement parasitics inside the partition) and the
  typical-only SRAM models, so all are estimates.
- Only the full mode was timed. The SLVT share was not measured again.
- The split and the slack groups were read by session scripts outside the
  repository, which walk every clock pin back to the trunk root on each
  corner's arrivals and take the worst path per group with
  ``find_timing_paths``. They were not written as a project check.
- A chain of BUFx24 stages each driving spine-like wire (1.57 on the
  route, close to the view) was not tried, since 360 ps of it would take
  about 2 mm of clock wire.
- The pads that ``tree.tcl`` puts in front of the nearer partitions' pins
  are BUFx4 stages, which slow more than the spine wire that the farther
  pins have. The pins therefore spread by 87 ps at the slow corner on the
  route against 23 ps at the fast one. This was not changed.
