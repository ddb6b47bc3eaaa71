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
set block [ord::get_db_block]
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

# FREE HCLK BRANCH
# The branch is balanced on arrivals through the built tree, so the
# constraints with the tree are read here already.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] tree.tcl]

source [file join [file dirname [info script]] .. common sdc.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]

# CHANNEL INPUT LINES AND HOLD
source [file join [file dirname [info script]] hold.tcl]
