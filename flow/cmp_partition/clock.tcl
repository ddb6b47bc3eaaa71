set block [ord::get_db_block]

# ROOT CELLS
# trunk.tcl holds the root gates and muxes FIRM through the tree builder.
foreach name {u_clock_ctrl.u_hclk_gate.u_icg u_clock_ctrl.u_hclk_scan_mux.u_mux
              u_clock_ctrl.u_ch_gate.u_icg u_clock_ctrl.u_ch_scan_mux.u_mux u_clock_ctrl.u_clock_mux.u_out} {
  [$block findInst $name] setPlacementStatus PLACED
}

# GLITCH-FREE MUX FLOPS
# The tree builder balances the mux's own flops on ch_fast_clk and
# ch_slow_clk against the channel domain behind the mux, with a chain of
# delay buffers (17 of them, about 450 ps at the slow corner). The flops
# change the mux enables on the falling edge at the mux input, so the chain
# is taken out again to keep each enable change inside that low phase.
# Only delay buffers on the flops' own branch go: every load below them
# must be one of these flops, another such buffer or a dummy load (a cell
# whose output is left open). A net that fails is looked at again once a
# further buffer of the branch is found.
set own_branch {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {[string match u_clock_ctrl.u_clock_mux.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend own_branch [$inst getName]
    lappend branch_nets [[$inst findITerm CLK] getNet]
  }
}
if {![llength $own_branch]} {
  error "clock.tcl: no flop of the glitch-free mux found"
}

set delay_buffers {}
set seen {}
while {[llength $branch_nets]} {
  set net [lindex $branch_nets 0]
  set branch_nets [lrange $branch_nets 1 end]
  if {[$net getName] in $seen} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set own 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [[$load getInst] getName] in $own_branch} continue
    foreach pin [[$load getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set own 0
      }
    }
  }
  set cell [$driver getInst]
  if {!$own || ![string match BUF* [[$cell getMaster] getName]]} continue
  lappend seen [$net getName]
  lappend own_branch [$cell getName]
  if {[string match delaybuf_* [$cell getName]]} {
    lappend delay_buffers [$cell getName]
  }
  lappend branch_nets [[$cell findITerm A] getNet]
}

# remove_buffers with no argument strips every buffer, the tree included.
puts "glitch-free mux flops: removing [llength $delay_buffers] delay buffers"
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# HCLK ROOT GATE
# The tree builder takes the root gate for a macro and puts two BUFx24 in
# front of it (about 90 ps at the slow corner on run m8), although the scan
# mux now stands beside it (trunk.tcl). They go, and the free branch below
# is balanced again against the earlier gated flops. Only buffers that
# drive the gate, or the next such buffer, go.
set gate_buffers {}
set scan_mux [$block findInst u_clock_ctrl.u_hclk_scan_mux.u_mux]
set net [[[$block findInst u_clock_ctrl.u_hclk_gate.u_icg] findITerm CLK] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock.tcl: the root gate's clock does not come from the hclk scan mux"
  }
  set cell [$driver getInst]
  if {$cell eq $scan_mux} break
  if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$cell getMaster] getName]]} {
    error "clock.tcl: [$cell getName] between the hclk scan mux and the root gate is no tree buffer"
  }
  lappend gate_buffers [$cell getName]
  set net [[$cell findITerm A] getNet]
}
puts "hclk root gate: removing [llength $gate_buffers] buffers ahead of it: $gate_buffers"
if {[llength $gate_buffers]} {
  remove_buffers {*}$gate_buffers
}

# FREE HCLK BRANCH
# The branch is balanced on arrivals through the built tree, so the
# constraints with the tree are read here already.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] tree.tcl]

# SCAN CLOCK BRANCHES
source [file join [file dirname [info script]] shift_balance.tcl]

source [file join [file dirname [info script]] .. common sdc.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]

# CHANNEL CLOCK PORTS
# The tree builder takes each channel clock port as a root and puts two
# BUFx24 between the port and the glitch-free mux input (64 ps at the slow
# corner in run r3), which drives that one pin. Every channel input's hold
# need and every channel output's launch grow by that delay, so the buffers
# between the port and the mux input are taken out again, after the setup
# repair, which they do not help: the port then drives the mux input and the
# mux's own flop branch. Only buffers whose output drives the one pin, or
# the next such buffer, go.
set port_buffers {}
foreach mux_pin {A1 B1} {
  set net [[[$block findInst u_clock_ctrl.u_clock_mux.u_out] findITerm $mux_pin] getNet]
  while {[llength [$net getITerms]] == 2 && [$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || ![string match clkbuf_* [$cell getName]]} break
    lappend port_buffers [$cell getName]
    set net [[$cell findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] != 1} {
    error "clock.tcl: the chain ahead of the clock mux input $mux_pin does not start at a port"
  }
}
puts "channel clock ports: removing [llength $port_buffers] buffers ahead of the mux: $port_buffers"
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}

# CHANNEL INPUT LINES AND HOLD
source [file join [file dirname [info script]] hold.tcl]
