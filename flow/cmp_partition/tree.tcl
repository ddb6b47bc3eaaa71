# CLOCK NETS
proc free_branch_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc free_branch_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# A leaf net drives no buffer.
proc free_branch_is_leaf {net} {
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [free_branch_is_buffer [$load getInst]]} {
      return 0
    }
  }
  return 1
}

# Clock nets below a net, through buffers only, stopping at the root gate.
proc free_branch_nets {top gate} {
  set nets [list $top]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {$inst eq $gate || ![free_branch_is_buffer $inst]} continue
      set below [free_branch_output $inst]
      if {$below ne "NULL"} {
        lappend nets $below
      }
    }
  }
  return $found
}

# Clock pins of registers on a set of nets, as database pins.
proc free_branch_sinks {nets} {
  set pins {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[free_branch_is_buffer $inst] || ![[$inst getMaster] isSequential]} continue
      lappend pins $load
    }
  }
  return $pins
}

# PLACEMENT
proc free_branch_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
}

proc free_branch_timer_pins {pins} {
  return [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
}

# A buffer in front of the load pins of one net, at their centre.
proc free_branch_insert {pins cell name {location ""}} {
  set net [[lindex $pins 0] getNet]
  if {$location eq ""} {
    set location [free_branch_center $pins]
  }
  # insert_buffer takes -net only with more than one load pin
  set options {}
  if {[llength $pins] > 1} {
    set options [list -net [get_nets [$net getName]]]
  }
  insert_buffer {*}$options -load_pins [free_branch_timer_pins $pins] -buffer_cell $cell \
    -location $location -buffer_name $name -net_name $name
  set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  if {![string match ${name}* [$buffer getName]]} {
    error "free hclk branch: insert_buffer left [[lindex $pins 0] getName] on [$buffer getName]"
  }
  [free_branch_output $buffer] setSigType CLOCK
  return $buffer
}

# Groups of at most four pins, halved by count along the longer side.
proc free_branch_groups {pins} {
  if {[llength $pins] <= 4} {
    return [list $pins]
  }
  set placed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend placed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set placed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half [expr {([llength $placed] + 1) / 2}]
  set groups {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    lappend groups {*}[free_branch_groups [lmap entry $part {lindex $entry 2}]]
  }
  return $groups
}

# ARRIVALS
# Mean late arrival of hclk at a set of clock pins, per corner, in ps.
proc free_branch_mean {pins} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin [free_branch_timer_pins $pins] {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set seen {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ hclk \^ \(clock prop\)} [$path tag] -> scene]} continue
      if {$scene in $seen} continue
      lappend seen $scene
      dict incr counts $scene
      if {![dict exists $sums $scene]} {
        dict set sums $scene 0.0
      }
      dict set sums $scene [expr {[dict get $sums $scene] + [$path arrival] * 1e12}]
    }
    $paths finish
  }
  set means {}
  dict for {scene sum} $sums {
    dict set means $scene [expr {$sum / [dict get $counts $scene]}]
  }
  return $means
}

# Offset of the free branch from the gated flops, averaged over the corners,
# and the larger of the two offsets.
proc free_branch_offset {free gated} {
  set sum 0.0
  dict for {scene value} $gated {
    set sum [expr {$sum + [dict get $free $scene] - $value}]
  }
  return [expr {$sum / [dict size $gated]}]
}

proc free_branch_error {free gated} {
  set worst 0.0
  dict for {scene value} $gated {
    set worst [expr {max($worst, abs([dict get $free $scene] - $value))}]
  }
  return $worst
}

proc free_branch_report {label free gated} {
  set text {}
  dict for {scene value} $gated {
    lappend text [format "%s %.1f against %.1f ps" $scene [dict get $free $scene] $value]
  }
  puts "free hclk branch, $label: [join $text {, }]"
}

proc free_branch_build {} {
  set block [ord::get_db_block]
  set scan_mux [$block findInst u_clock_ctrl.u_hclk_scan_mux.u_mux]
  set gate [$block findInst u_clock_ctrl.u_hclk_gate.u_icg]
  if {$scan_mux eq "NULL" || $gate eq "NULL"} {
    error "free hclk branch: no hclk scan mux or root gate"
  }
  set top [free_branch_output $scan_mux]

  # GATED AND FREE NETS
  set gate_nets [free_branch_nets [[$gate findITerm GCLK] getNet] NULL]
  set gate_path {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $top} {
    lappend gate_path $net
    set driver [[$net getFirstOutput] getInst]
    if {![free_branch_is_buffer $driver]} {
      error "free hclk branch: [[$driver getMaster] getName] between the scan mux and the root gate"
    }
    set net [[$driver findITerm A] getNet]
  }
  set free_nets {}
  foreach net [free_branch_nets $top $gate] {
    if {$net ni $gate_path} {
      lappend free_nets $net
    }
  }
  set gated_sinks [free_branch_sinks $gate_nets]
  set free_sinks [free_branch_sinks $free_nets]
  if {![llength $gated_sinks] || ![llength $free_sinks]} {
    error "free hclk branch: [llength $gated_sinks] gated and [llength $free_sinks] free registers found"
  }

  # HEAD CHAIN
  # The balancer's delay buffers in series from the scan mux.
  set chain {}
  set net $top
  while {1} {
    set next ""
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [string match delaybuf_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [free_branch_output $next]
  }
  if {![llength $chain]} {
    error "free hclk branch: no delay buffer at the head of the free hclk branch"
  }
  set delay_cell [[[lindex $chain 0] getMaster] getName]

  # LAST UPPER NETS
  # The tree builder drives the leaf buffers of each of these nets (up to 17,
  # with a dummy load) from one BUFx12f across the block. The far leaves then
  # see over 300 ps of slew and clock their registers up to 200 ps after the
  # gated flops, a hold miss that buffers on the data paths cannot follow.
  set upper {}
  set dummy_loads {}
  foreach net $free_nets {
    set leaves 0
    set dummies {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set below [free_branch_output $inst]
      if {![free_branch_is_buffer $inst]} {
        if {$below eq "NULL" && [string match clkload* [$inst getName]]} {
          lappend dummies $inst
        }
        continue
      }
      if {$below ne "NULL" && [free_branch_is_leaf $below]} {
        incr leaves
      }
    }
    if {$leaves} {
      lappend upper $net
      lappend dummy_loads {*}$dummies
    }
  }
  if {![llength $upper]} {
    error "free hclk branch: no leaf buffer on the free hclk branch"
  }

  foreach inst $dummy_loads {
    delete_instance [get_cells [$inst getName]]
  }
  estimate_parasitics -placement

  # GROUP BUFFERS
  # One buffer for each two to four loads, at their centre, so that every leaf
  # gets exactly one more stage. Hops over 60 um get repeaters, which keeps
  # the slew near 100 ps on the platform's clock wire (51 ohm/um).
  set reach 60.0
  set added 0
  set repeaters 0
  foreach net $upper {
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    lassign [free_branch_center [list [$net getFirstOutput]]] driver_x driver_y
    foreach group [free_branch_groups $loads] {
      set buffer [free_branch_insert $group BUFx12f_ASAP7_75t_L [$net getName]_group_$added]
      incr added

      # Repeaters on a hop longer than the reach, evenly spaced.
      lassign [free_branch_center [list [$buffer findITerm A]]] x y
      set hops [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / $reach))}]
      for {set hop 1} {$hop < $hops} {incr hop} {
        set fraction [expr {double($hop) / $hops}]
        set location [list [expr {$x + ($driver_x - $x) * $fraction}] [expr {$y + ($driver_y - $y) * $fraction}]]
        set buffer [free_branch_insert [list [$buffer findITerm A]] BUFx12f_ASAP7_75t_L [$net getName]_repeater_$repeaters $location]
        incr repeaters
      }
    }
  }
  puts "free hclk branch: [llength $upper] upper nets, $added group buffers, $repeaters repeaters, [llength $dummy_loads] dummy loads removed"

  # HEAD DELAY
  # Delay buffers at the head of the branch go or come one at a time, towards
  # the gated flops' mean register arrival, while the worse corner gains.
  estimate_parasitics -placement
  set gated [free_branch_mean $gated_sinks]
  set free [free_branch_mean $free_sinks]
  free_branch_report "groups built" $free $gated
  set error_now [free_branch_error $free $gated]
  while {[llength $chain] < 20} {
    set head [lindex $chain 0]
    if {[free_branch_offset $free $gated] > 0} {
      if {[llength $chain] == 1} break
      remove_buffers [$head getName]
      set chain [lrange $chain 1 end]
      set undo add
    } else {
      set chain [linsert $chain 0 [free_branch_insert [list [$head findITerm A]] $delay_cell delaybuf_free_[llength $chain]]]
      set undo remove
    }
    estimate_parasitics -placement
    set trial [free_branch_mean $free_sinks]
    set error_trial [free_branch_error $trial $gated]
    if {$error_trial < $error_now} {
      set free $trial
      set error_now $error_trial
      continue
    }

    # undo the step, which made the worse corner worse
    set head [lindex $chain 0]
    if {$undo eq "add"} {
      set chain [linsert $chain 0 [free_branch_insert [list [$head findITerm A]] $delay_cell delaybuf_free_[llength $chain]]]
    } else {
      remove_buffers [$head getName]
      set chain [lrange $chain 1 end]
    }
    estimate_parasitics -placement
    break
  }
  set free [free_branch_mean $free_sinks]
  free_branch_report "[llength $chain] delay buffers at the head" $free $gated

  # LEAF DELAY
  # With the root gate's muxes beside it and no clone of the scan mux, one
  # branch reaches both the host port's row in the north-west corner and the
  # east column, and its leaves spread over about 110 ps at the slow corner.
  # The head chain is cut until the latest leaf meets the gated flops' mean,
  # and each earlier leaf gets delay buffers in front of it. Every net with
  # registers counts as a leaf here.
  set scene [lindex [dict keys $gated] 0]
  foreach name [dict keys $gated] {
    if {[string match *slow* $name]} {
      set scene $name
    }
  }
  set into [free_branch_mean [list [[lindex $chain 0] findITerm A]]]
  set out [free_branch_mean [list [[lindex $chain end] findITerm Y]]]
  set step [expr {([dict get $out $scene] - [dict get $into $scene]) / [llength $chain]}]
  if {$step < 5.0} {
    error "free hclk branch: a delay buffer at the head takes [format %.1f $step] ps"
  }

  set leaves {}
  set latest ""
  foreach net [free_branch_nets [free_branch_output $scan_mux] $gate] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![free_branch_is_buffer [$driver getInst]]} continue
    set sinks [free_branch_sinks [list $net]]
    if {![llength $sinks]} continue
    set offset [expr {[dict get [free_branch_mean $sinks] $scene] - [dict get $gated $scene]}]

    # A net that also drives a buffer is padded at its register pins only.
    if {[free_branch_is_leaf $net]} {
      lappend leaves [list [list [[$driver getInst] findITerm A]] $offset]
    } else {
      lappend leaves [list $sinks $offset]
    }
    if {$latest eq "" || $offset > $latest} {
      set latest $offset
    }
  }
  if {![llength $leaves]} {
    error "free hclk branch: no leaf buffer after the head delay"
  }

  set cut [expr {max(0, min([llength $chain] - 1, round($latest / $step)))}]
  if {$cut} {
    remove_buffers {*}[lmap inst [lrange $chain 0 [expr {$cut - 1}]] {$inst getName}]
    set chain [lrange $chain $cut end]
  }
  set padded 0
  set added 0
  foreach leaf $leaves {
    lassign $leaf pins offset
    set count [expr {round(($cut * $step - $offset) / $step)}]
    if {$count <= 0} continue
    incr padded
    for {set index 0} {$index < $count} {incr index} {
      set cell [free_branch_insert $pins $delay_cell delaybuf_leaf_$added]
      set pins [list [$cell findITerm A]]
      incr added
    }
  }
  estimate_parasitics -placement
  set free [free_branch_mean $free_sinks]
  puts [format "free hclk branch, leaves: %d leaves, latest %.1f ps after the gated mean (%s), %.1f ps a delay buffer, %d cut from the head, %d added in front of %d leaves" \
    [llength $leaves] $latest $scene $step $cut $added $padded]
  free_branch_report "[llength $chain] delay buffers at the head, leaves padded" $free $gated
}

free_branch_build
