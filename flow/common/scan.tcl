# SCAN FLOP SWAP

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces every DFFHQN outside the excluded patterns with the SDFH of the
# same drive and Vt, and ties its SE to the scan enable net. dbInst has no
# swap to a master with other pins, so each flop is rebuilt under its name.
proc swap_scan_flops {scan_enable_port excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set name [$inst getName]
    if {[name_matches $name $excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept kept out of the chains"
}

# Splits a net of very high fanout into a tree of buffers, fanout loads to a
# buffer, grouped by instance name so that each group holds registers of one
# unit. The placer then puts each buffer among its loads.
proc buffer_tree {net fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [[$iterm getInst] getName] $iterm]
    }
  }
  set loads [lmap entry [lsort -dictionary -index 0 $loads] {lindex $entry 1}]
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set buffer [odb::dbInst_create $block $master ${name}_buffer_${level}_$first]
      set out [odb::dbNet_create $block ${name}_tree_${level}_$first]
      [$buffer findITerm Y] connect $out
      foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
        $iterm disconnect
        $iterm connect $out
      }
      lappend inputs [$buffer findITerm A]
      incr buffers
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "scan: $name buffered by $buffers cells in $level levels"
}

# SCAN STITCHING

# The clock tree that a register hangs on: the first cell up its clock net
# that is neither a buffer, an inverter nor a clock gate, or the port.
proc clock_root {inst} {
  return [net_root [[$inst findITerm CLK] getNet]]
}

proc net_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# Sorts instances in a serpentine through bands of band_height, so that
# neighbours in a chain are neighbours on the die.
proc serpentine {insts band_height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# Adds a lockup latch after a chain segment, clocked like its last flop and
# transparent while that clock is low, and returns its output net.
proc add_lockup {block master flop data_net name} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# Joins the QN output of one flop to the SI of the next and returns the net.
proc data_out {block flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan_q]
    [$flop findITerm QN] connect $net
  }
  return $net
}

# Stitches every SDFH into chain_count chains of equal length, in order of
# clock tree and then by place, on the scan ports from index first onwards. A lockup latch ends every stretch of one tree
# that is followed by another tree, and every chain before its scan_out.
# A chain never ends on a register that matches last_excluded.
proc stitch_scan_chains {chain_count first in_port out_port lockup_master last_excluded {band_height 5.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $lockup_master]

  set trees {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend trees [clock_root $inst] $inst
  }
  set order {}
  foreach root [lsort [dict keys $trees]] {
    lappend order {*}[serpentine [dict get $trees $root] $band_height]
  }
  set total [llength $order]
  if {$total < $chain_count} {
    error "scan: only $total scan flops for $chain_count chains"
  }

  set latches 0
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $start $end]
    set start [expr {$end + 1}]

    # Keep a synchronizer's first stage off the chain's end.
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
      if {![name_matches [[lindex $members $k] getName] $last_excluded]} break
    }
    if {$k != $last} {
      set moved [lindex $members $k]
      set members [concat [lreplace $members $k $k] [list $moved]]
    }

    set port_index [expr {$first + $chain}]
    set scan_in [[$block findBTerm "${in_port}\[$port_index\]"] getNet]
    if {$scan_in eq "NULL"} {
      set scan_in [odb::dbNet_create $block "${in_port}\[$port_index\]"]
      [$block findBTerm "${in_port}\[$port_index\]"] connect $scan_in
    }
    set previous_net $scan_in
    set previous_root ""
    set previous_flop ""
    foreach flop $members {
      set root [clock_root $flop]
      if {$previous_flop ne "" && $root ne $previous_root} {
        set previous_net [add_lockup $block $master $previous_flop $previous_net \
          scan_lockup_${chain}_$latches]
        incr latches
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [data_out $block $flop]
      set previous_root $root
      set previous_flop $flop
    }
    set tail [add_lockup $block $master $previous_flop $previous_net scan_lockup_${chain}_$latches]
    incr latches

    # The port was tied low until now.
    set port [$block findBTerm "${out_port}\[$port_index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $tail
    if {$old ne "NULL"} {
      remove_dead_ties $old
    }
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $total flops in $chain_count chains, $latches lockup latches"
}

# Removes a tie cell and its net once nothing reads the net.
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
