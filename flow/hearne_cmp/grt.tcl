source [file join [file dirname [info script]] .. common sdc.tcl]

# REPAIR AFTER GLOBAL ROUTING
# The hclk balance, design rules, setup and hold at both corners with the
# global route's parasitics, each step legalized and routed again
# incrementally. The hook
# runs after the flow has written the route guides, so it writes them again.

# A route that keeps its overflow (ROUTE_ALLOW_CONGESTION=1) keeps it
# through the incremental routes too.
set ::route_congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set ::route_congestion -allow_congestion
}

set block [ord::get_db_block]
set ::cells_before [llength [$block getInsts]]

proc grt_report {label} {
  puts [format "grt repair, %s: setup worst %.1f ps, total %.1f ns, %d endpoints; hold worst %.1f ps, total %.1f ns, %d endpoints" \
    $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
}

proc grt_settle {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$::route_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_$label.rpt
  estimate_parasitics -global_routing
}

# SLVT is allowed after the tree only, as in clock.tcl.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

grt_report "before"

# CLOCK BALANCE ON ROUTED WIRES
# clock.tcl balances the top registers against the partitions' flops at the
# fast corner with placement parasitics, which rate the long hclk spine
# wires to the partitions far slower than the global route does (on top t10
# u_part7's pin went from 642.8 to 406.6 ps at the slow corner, the top
# registers' reference from 1,588.1 to 1,488.7 ps). Routed, the top
# registers followed the partitions' flops by 41.7 ps at the fast corner and
# 271.2 ps at the slow one. That sets both the worst setup (host inputs,
# whose budget counts from the top registers' mean) and the worst hold (fill
# and response words that the top registers capture at the slow corner).
# The balance is struck again, at the fast corner as in clock.tcl, by taking
# stages out of clock.tcl's chain in front of the hclk scan mux, or adding
# them. It is done once and then measured: on t10 a second pass took out
# one more stage and moved the top registers by 0.9 ps, and after a third
# hold read -92.9 ps against -57.1 ps after the first alone.
source [file join [file dirname [info script]] trunk.tcl]
set fast_view [view_latency [lindex $::env(FAST_BLOCK_LIBS) 0] hclk]
set slow_view [view_latency [lindex $::env(SLOW_BLOCK_LIBS) 0] hclk]
set mux_input [[$block findInst u_clocks.u_hclk_mux.u_mux] findITerm A1]
set register_pins [top_register_pins]

for {set round 0} {$round < 2} {incr round} {
  set stages [balance_stages $mux_input]
  if {![llength $stages]} {
    puts "grt clock: no delay stage left in front of the hclk scan mux"
    break
  }
  lassign [register_gaps $register_pins $fast_view $slow_view] fast_gap slow_gap
  lassign [stage_delays $mux_input $stages] fast_stage slow_stage
  set change [expr {int(round($fast_gap / $fast_stage))}]
  puts [format "grt clock: round %d, top registers after the partition flops by %.1f ps (fast) and %.1f ps (slow); %d stages of %.1f ps (fast) and %.1f ps (slow), off by %d" \
    $round $fast_gap $slow_gap [llength $stages] $fast_stage $slow_stage $change]
  if {$change == 0 || $round == 1} break
  global_route -start_incremental
  if {$change > 0} {
    # The resizer takes the stages out, since the same edit made in the
    # database leaves the parasitics estimator with the deleted nets
    # (EST-0104 at the next repair). Its list must not be empty, or it
    # removes every buffer.
    set names [lmap inst [lrange $stages 0 [expr {min($change, [llength $stages]) - 1}]] {$inst getName}]
    remove_buffers {*}$names
  } else {
    pad_pin $mux_input [expr {-$change}] BUFx24_ASAP7_75t_SL hclk_route_pad
  }
  detailed_placement
  global_route -end_incremental {*}$::route_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_clock.rpt
  estimate_parasitics -global_routing
}

# The SDC is not read again: OpenSTA cannot replace an input delay that
# names a reference pin, and that pin, a top register near the mean
# arrival, has moved with every other top register.
grt_report "after the clock balance"

# DESIGN RULES
# The design repair runs on placement parasitics inside an incremental
# route: with global-route parasitics its own rerouting of t11 stopped with
# GRT-0183 (heap underflow in the 3D maze route) on a signal net.
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
detailed_placement
global_route -end_incremental {*}$::route_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_design.rpt
estimate_parasitics -global_routing
grt_report "after the design repair"

# SETUP
# Two groups of failing endpoints have nothing of the top's on their path
# but a port buffer, so they are kept out of this repair by setup-only
# exceptions that live in this session:
#   - host inputs into the partitions, whose slack the clock balance sets;
#   - channel outputs, whose time is the partition view's clock to output.
# Left in, they are the worst endpoints and the repair stops on the first.
# The repair then works through the other failing endpoints (368 on top
# t10), and its iterations are capped at 500 to bound its time.
set host_inputs [get_ports -filter "direction == input" host*]
set channel_outputs [get_ports -filter "direction == output" chan*]
set_false_path -setup -from $host_inputs
set_false_path -setup -to $channel_outputs
repair_timing_helper -setup -repair_tns 100 -max_iterations 500
unset_path_exceptions -setup -from $host_inputs
unset_path_exceptions -setup -to $channel_outputs
grt_settle setup
grt_report "after the setup repair"

# HOLD
# Most misses are at the slow corner, where the top registers capture words
# from the partitions well after the partition pin's clock. The HB delay
# cells, which the platform bars, give the same delay with fewer cells than
# buffers, so they are free for this step.
# repair_timing counts every endpoint it visits against -max_passes, so a
# call ends after about one sweep, and it is called again while the total
# hold slack gains (as in the partition's repair). The passes are capped all
# the same: on t12's database with s10's routed views one call went on for
# 2,400 passes and as many buffers with the worst hold stuck at -18.5 ps on
# a tag SRAM's data input (u_bank3.u_tag_sram.u_macro/wd_in[4]).
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set total [sta::total_negative_slack_cmd min]
for {set call 1} {$call <= 4} {incr call} {
  repair_timing_helper -hold -max_passes 3000
  set now [sta::total_negative_slack_cmd min]
  puts [format "grt hold repair, call %d: worst %.1f ps, total %.1f ns" $call \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {$now * 1e9}]]
  if {$now <= $total + 1e-12} break
  set total $now
}
set_dont_use $delay_cells
grt_settle hold
grt_report "after the hold repair"

# FINAL
# Without ROUTE_ALLOW_CONGESTION an incremental route that overflows stops
# the stage (GRT-0116), so reaching this line means no overflow. A route
# that keeps its overflow leaves its count to the congestion report.
set overflow 0
if {[llength $::route_congestion]} {
  set overflow "kept, see congestion_grt_hold.rpt"
}
puts [format "grt repair, final: setup worst %.1f ps, TNS %.1f ns, %d endpoints; hold worst %.1f ps, TNS %.1f ns, %d endpoints; %d cells added; overflow %s" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min] \
  [expr {[llength [$block getInsts]] - $::cells_before}] $overflow]

write_guides $::env(RESULTS_DIR)/route.guide
