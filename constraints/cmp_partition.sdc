source /opt/signoff/sdc.tcl

# MODE
# SIGNOFF_MODE is full, reduced or shift. Sign-off sets it as a Tcl and an
# environment variable, and the flow passes it in the environment.
set sdc_mode full
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {full reduced shift}} {
  error "cmp_partition.sdc: unknown mode '$sdc_mode'"
}
set functional [expr {$sdc_mode ne "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# TIMING VIEWS
# Sign-off takes one view of the partition per corner for both rates of the
# top, so the flow sets VIEW_SDC while it writes them. Scan is then off and
# the glitch-free mux select is left free, so both channel clocks reach the
# channel registers and the view carries the channel port arcs against both
# clock pins. The session reads the full-rate port section, which the view
# writer sets aside.
set views [expr {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC)}]
if {$views} {
  set sdc_mode full
  set functional 1
}

# CLOCKS
# The functional clocks stay defined in shift, because the glitch-free mux
# flops sit ahead of the scan mux and keep their own clocks. In the functional
# modes scan_clk only reaches the scan muxes' deselected inputs, so it has no
# clock there and, as a clock pin, no input delay either.
create_clock -name hclk -period 1000 [get_ports hclk]
create_clock -name ch_fast -period 1000 [get_ports ch_fast_clk]
create_clock -name ch_slow -period 1500 [get_ports ch_slow_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {!$functional} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

set_clock_uncertainty -setup 30 [get_clocks {hclk ch_fast ring_clk}]
set_clock_uncertainty -setup 45 [get_clocks ch_slow]
if {!$functional} {
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# TEST PINS AND CLOCK SELECT
# Each mode fixes the scan controls, and the functional modes fix the output
# gate of the glitch-free mux so that one channel clock reaches the channel
# domain. OpenSTA keeps the arc of an AO22 input live when only its partner
# input is held at 0, so case analysis alone lets both clocks through the
# clock mux and the scan muxes. Each mode therefore also disables the arc of
# the clock that it deselects.
set mux_fast u_clock_ctrl.u_clock_mux.u_out/A2
set mux_slow u_clock_ctrl.u_clock_mux.u_out/B2
set mux_out [get_cells u_clock_ctrl.u_clock_mux.u_out]
if {$views} {
  # Views: scan off, mux select free.
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  switch $sdc_mode {
    full {
      # Full rate: scan off, mux on ch_fast_clk, ch_slow_clk cut at the mux.
      set_case_analysis 0 [get_ports scan_mode]
      set_case_analysis 0 [get_ports scan_en]
      set_case_analysis 1 [get_pins $mux_fast]
      set_case_analysis 0 [get_pins $mux_slow]
      set_disable_timing -from B1 -to Y $mux_out
    }
    reduced {
      # Reduced rate: scan off, mux on ch_slow_clk, ch_fast_clk cut at the mux.
      set_case_analysis 0 [get_ports scan_mode]
      set_case_analysis 0 [get_ports scan_en]
      set_case_analysis 0 [get_pins $mux_fast]
      set_case_analysis 1 [get_pins $mux_slow]
      set_disable_timing -from A1 -to Y $mux_out
    }
    shift {
      # Shift: every scan flop on scan_clk through the scan muxes, and the
      # functional clocks cut at the scan muxes. OpenSTA passes no clock edge
      # through the kit's ICG while its SE pin is held at 1, and scan_en
      # drives SE of both root gates, so with scan_en held the flow's own
      # sessions leave every register behind the gates unclocked: on run
      # s10's routed layout 64,957 endpoints unconstrained and shift hold
      # +32.0 ps at SS, where sign-off's timing group read -199.4 ps on the
      # read FIFO's synchronizers; with scan_en free, -199.3 ps on 364
      # endpoints. The flow's sessions therefore set SDC_SCAN_EN_FREE=1 and
      # leave scan_en free, which times both the D and the SI paths of the
      # scan flops (capture and shift) and repairs their hold. Sign-off holds
      # scan_en at 1.
      set_case_analysis 1 [get_ports scan_mode]
      if {!([info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE))} {
        set_case_analysis 1 [get_ports scan_en]
      }
      set_disable_timing -from A1 -to Y [get_cells {
        u_clock_ctrl.u_hclk_scan_mux.u_mux
        u_clock_ctrl.u_ch_scan_mux.u_mux
        u_clock_ctrl.u_ring_scan_mux.u_mux
      }]
    }
  }
}

# GENERATED CLOCKS
# The channel domain runs on a clock of its own behind the mux. Two generated
# clocks on one pin stop the tree builder, so each mode creates only the one
# that its case analysis lets through, and only once the tree is built. The
# master is stopped just past the mux output, so that the channel registers
# see the generated clock alone. The views keep the masters, since a view has
# arcs only against clocks that start at a port.
set channel_clock [expr {$sdc_mode eq "reduced" ? "ch_slow" : "ch_fast"}]
set mux_clock_pin [get_pins u_clock_ctrl.u_clock_mux.u_out/Y]
if {$functional && $tree_built && !$views} {
  if {$sdc_mode eq "full"} {
    create_generated_clock -name ch_fast_mux -combinational \
      -source [get_ports ch_fast_clk] $mux_clock_pin
    set_clock_uncertainty -setup 30 [get_clocks ch_fast_mux]
  } else {
    create_generated_clock -name ch_slow_mux -combinational \
      -source [get_ports ch_slow_clk] $mux_clock_pin
    set_clock_uncertainty -setup 45 [get_clocks ch_slow_mux]
  }
  set_clock_uncertainty -hold 10 [get_clocks ${channel_clock}_mux]

  # Stop the master at the loads of the mux output, so that it still reaches
  # the generated clock's source pin and sets its latency.
  set mux_loads [get_pins -of_objects [get_nets -of_objects $mux_clock_pin] -filter "direction == input"]
  set_sense -type clock -stop_propagation -clocks [get_clocks $channel_clock] $mux_loads
  set channel_clock ${channel_clock}_mux
}

# The views reach the channel registers on both channel clocks.
set channel_clocks [expr {$views ? {ch_fast ch_slow} : [list $channel_clock]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# write_timing_model counts a port's driving cell into every arc of the view,
# and the top drives the pins with its own cells, so the views are written
# with none.
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CLOCK SLEW
# A tenth of the hclk period at every pin of the clock network, so that the
# tree's edges stay sharp enough for the skew and hold budgets at SS.
set_max_transition -clock_path 100 [all_clocks]

# PORT GROUPS
set host_in [get_ports -filter "direction == input" host_*]
set host_out [get_ports -filter "direction == output" host_*]
set chan_in [get_ports -filter "direction == input" {chan_cmd_* chan_wr_* chan_rd_*}]
set chan_out [get_ports -filter "direction == output" chan_*]
set side_in [get_ports -filter "direction == input" {meta_* mfill_* free_*}]
set side_out [get_ports -filter "direction == output" {meta_* mfill_* free_*}]
set ring_in [get_ports {ring_in ring_in_valid}]
set ring_out [get_ports {ring_out ring_out_valid}]
set resets [get_ports {hrst_n ch_rst_n ring_rst_n}]

if {$functional} {
  # HOST LINK
  # The chip budget less 30 ps for the top's connection to the pins.
  set outside [at_mean_arrival hclk]
  set_input_delay -max 430 {*}$outside $host_in
  set_input_delay -min 0 {*}$outside $host_in
  set_output_delay -max 480 {*}$outside $host_out
  set_output_delay -min 0 {*}$outside $host_out

  # METADATA, FILL AND FREE LIST
  # Registered on both sides, so the top keeps about 800 ps for the wire.
  set_input_delay -max 700 {*}$outside $side_in
  set_input_delay -min 0 {*}$outside $side_in
  set_output_delay -max 700 {*}$outside $side_out
  set_output_delay -min 0 {*}$outside $side_out

  # CHANNEL PORT
  # 35% in and 40% out of the channel period, less 30 ps for the top, counted
  # from the channel clock's edge at its pin. The top holds no channel
  # register and adds no insertion to the channel clocks, so its budgets for
  # these ports count from the edge at its own pins, and the partition's count
  # from the same edge (design review S9). Counted from the mean arrival at
  # the partition's registers instead, the view asked 255 to 264 ps of hold at
  # the top's pins.
  set outside [list -clock [expr {$sdc_mode eq "reduced" ? "ch_slow" : "ch_fast"}]]
  if {$sdc_mode eq "full"} {
    set chan_input 380
    set chan_output 430
  } else {
    set chan_input 555
    set chan_output 630
  }
  set_input_delay -max $chan_input {*}$outside $chan_in
  set_input_delay -min 0 {*}$outside $chan_in
  set_output_delay -max $chan_output {*}$outside $chan_out
  set_output_delay -min 0 {*}$outside $chan_out

  # REGISTER RING
  set outside [at_mean_arrival ring_clk]
  set_input_delay -max 5000 {*}$outside $ring_in
  set_input_delay -min 0 {*}$outside $ring_in
  set_output_delay -max 5000 {*}$outside $ring_out
  set_output_delay -min 0 {*}$outside $ring_out

  # ASYNCHRONOUS AND STATIC INPUTS
  # Resets assert asynchronously and release through the reset synchronizers,
  # chan_rate_ack enters a two-flop synchronizer and part_id is a strap that
  # the top ties. None has a clock, so none has an input delay, and each gets
  # a bound instead. The top bounds each reset from its pin to the last
  # synchronizer well inside its minimum low time, and 1 ns of that is this
  # partition's share from its pin. The bound keeps the recovery check at the
  # synchronizers' clear pins.
  set_max_delay 1000 -ignore_clock_latency -from $resets
  set_max_delay 1000 -ignore_clock_latency -from [get_ports chan_rate_ack]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports part_id*]
  set_false_path -hold -from $resets
  set_false_path -hold -from [get_ports chan_rate_ack]
  set_false_path -hold -from [get_ports part_id*]

  # SCAN PATHS
  # With scan_en at 0 the chains carry nothing, but their paths stay in the
  # netlist and cross clocks at the scan pins and at the lockup latches that
  # join segments of different clock trees. They get a bound here and are
  # timed in full in the shift mode. scan_in has no clock in these modes, so
  # the SI pin of each chain's first flop has a setup bound and no hold
  # check. The flow stitches the chains after global placement, and until
  # then the scan pins are unconnected.
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
    set_max_delay 1000 -ignore_clock_latency -from $lockups
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
    set_false_path -hold -from $lockups
  }
} else {
  # SHIFT
  # Every port is timed against scan_clk, resets included, since the reset
  # synchronizers are bypassed and the tester drives them.
  set outside [at_mean_arrival scan_clk]
  set scan_in [get_ports scan_in*]
  set scan_out [get_ports scan_out*]
  set shift_in {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_mode scan_en} && ![string match scan_in* [get_full_name $port]]} {
      lappend shift_in $port
    }
  }
  set shift_out {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend shift_out $port
    }
  }
  set_input_delay -max 5000 {*}$outside $shift_in
  set_input_delay -min 0 {*}$outside $shift_in
  set_output_delay -max 5000 {*}$outside $shift_out
  set_output_delay -min 0 {*}$outside $shift_out

  # SCAN CHAIN LINKS
  # Each chain ends in a lockup latch that opens on the falling edge, and the
  # next partition, or the top's retiming flop ahead of scan_out, takes the
  # bit on the rising edge that follows. That half cycle of 5 ns is shared as
  # 1.5 ns in this partition from the latch to scan_out, 2 ns for the top's
  # wire, and 1.5 ns in the next partition from scan_in to the first flop.
  # The output's budget is stated against the falling edge that launches it,
  # so 8.5 ns before the next falling edge is 1.5 ns after this one.
  set_input_delay -max 8500 {*}$outside $scan_in
  set_input_delay -min 0 {*}$outside $scan_in
  set_output_delay -max 8500 {*}$outside -clock_fall $scan_out
  set_output_delay -min 0 {*}$outside -clock_fall $scan_out

  # ch_rst_n also clears the glitch-free mux flops, which keep their channel
  # clocks in shift. The path crosses from scan_clk and gets a bound of 1 ns
  # after the 5 ns that the tester takes.
  set_max_delay 6000 -ignore_clock_latency -from [get_ports ch_rst_n] -to [get_cells u_clock_ctrl.u_clock_mux.*]
  set_false_path -hold -from [get_ports ch_rst_n] -to [get_cells u_clock_ctrl.u_clock_mux.*]
}

# CROSSINGS
# Each clock domain's two-flop synchronizers (u_*_sync), the Gray pointers of
# the crossing FIFOs among them. Paths from other clocks into a first stage
# get a bound of one hclk period in place of a clocked check, and no hold
# check. Paths of the stage's own clock, such as its synchronous reset, stay
# timed as they are.
proc bound_crossing {pins own} {
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $own} {
      lappend others $clock
    }
  }
  set_max_delay 1000 -ignore_clock_latency -from $others -to $pins
  set_false_path -hold -from $others -to $pins
}

set hclk_domain [expr {$functional ? "hclk" : "scan_clk"}]
set channel_domain [expr {$functional ? $channel_clock : "scan_clk"}]
set ring_domain [expr {$functional ? "ring_clk" : "scan_clk"}]

bound_crossing [get_pins {
  u_clock_ctrl.u_hclk_ch_busy_sync.meta*/D
  u_clock_ctrl.u_hclk_rate_pending_sync.meta*/D
  u_regs.u_hclk_threshold_sync.meta*/D
  u_regs.u_request_sync.meta*/D
  u_chan_seq.u_desc_fifo.g_sync*.u_read_gray_sync.meta*/D
  u_chan_seq.u_read_fifo.g_sync*.u_write_gray_sync.meta*/D
  u_chan_seq.u_done_fifo.g_sync*.u_write_gray_sync.meta*/D
}] $hclk_domain

bound_crossing [get_pins {
  u_clock_ctrl.u_ch_core_busy_sync.meta*/D
  u_clock_ctrl.u_ch_seq_busy_sync.meta*/D
  u_regs.u_ch_threshold_sync.meta*/D
  u_regs.u_rate_target_sync.meta*/D
  u_chan_seq.u_phy_side.u_ack_sync.meta*/D
  u_chan_seq.u_phy_side.u_fast_on_sync.meta*/D
  u_chan_seq.u_phy_side.u_slow_on_sync.meta*/D
  u_chan_seq.u_desc_fifo.g_sync*.u_write_gray_sync.meta*/D
  u_chan_seq.u_read_fifo.g_sync*.u_read_gray_sync.meta*/D
  u_chan_seq.u_done_fifo.g_sync*.u_read_gray_sync.meta*/D
}] $channel_domain

bound_crossing [get_pins {
  u_regs.u_rate_current_sync.meta*/D
  u_regs.u_rate_changing_sync.meta*/D
  u_regs.u_hclk_gate_sync.meta*/D
  u_regs.u_ch_gate_sync.meta*/D
  u_regs.u_switch_sync.meta*/D
  u_regs.u_ack_sync.meta*/D
}] $ring_domain

# The glitch-free mux keeps its own synchronizers on the two channel clocks
# in every mode.
bound_crossing [get_pins u_clock_ctrl.u_clock_mux.u_fast_sync.meta*/D] ch_fast
bound_crossing [get_pins u_clock_ctrl.u_clock_mux.u_slow_sync.meta*/D] ch_slow

# Held data: words that stand still from before the synchronized signal that
# lets the other side read them until after they have been read. These are
# the FIFO entries, the write beats of the command queue, the idle threshold
# and the counter snapshots. In shift both sides are on scan_clk and are
# timed as they are.
if {$functional} {
  set to_channel [get_cells {
    u_chan_seq.u_desc_fifo.storage*
    u_chan_seq.u_cmd_queue.beat_slot*
    u_regs.idle_threshold*
  }]
  set to_hclk [get_cells {
    u_chan_seq.u_read_fifo.storage*
    u_regs.idle_threshold*
  }]
  set to_ring [get_cells u_regs.snapshot_*]

  # Held data into the channel domain.
  set_max_delay 1000 -ignore_clock_latency -from $to_channel -to [get_clocks $channel_clocks]
  set_false_path -hold -from $to_channel -to [get_clocks $channel_clocks]

  # Held data into hclk.
  set_max_delay 1000 -ignore_clock_latency -from $to_hclk -to [get_clocks hclk]
  set_false_path -hold -from $to_hclk -to [get_clocks hclk]

  # Held data into the ring domain.
  set_max_delay 1000 -ignore_clock_latency -from $to_ring -to [get_clocks ring_clk]
  set_false_path -hold -from $to_ring -to [get_clocks ring_clk]
}
