# SHIFT BALANCE OF THE SCAN CLOCK
# In shift scan_clk reaches the hclk, channel and ring registers through their
# own scan muxes, and the hclk tree behind its mux is the deepest. Crossings
# that the functional modes bound with set_max_delay are then paths within
# scan_clk with 200 to 440 ps of skew, and the shift-mode hold repair pads
# them until they break their functional bound (run s10: ten delay cells on
# the held idle threshold). Delay cells therefore go on the scan_clk branch
# into the channel and ring scan muxes, which no functional clock passes,
# until those registers arrive with the hclk registers.
#
# The session holds a functional mode. For the measurement only, scan_clk is
# made a clock and scan_mode is set to 1, as in shift, and both are taken
# back afterwards. scan_en stays at 0, which leaves the root gates open.
set ::shift_limit 30.0                  ;# ps, at the slow corner
set ::shift_cell BUFx2_ASAP7_75t_R
set ::shift_domains {
  hclk    u_clock_ctrl.u_hclk_scan_mux.u_mux
  channel u_clock_ctrl.u_ch_scan_mux.u_mux
  ring    u_clock_ctrl.u_ring_scan_mux.u_mux
}

if {$::env(SIGNOFF_MODE) eq "shift"} {
  error "shift balance: the tree step runs in a functional mode, not in shift"
}
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern $::shift_cell]} {
    error "shift balance: $::shift_cell is barred by $pattern"
  }
}

# REGISTERS BY DOMAIN
# Clock pins of the flops behind a scan mux, through buffers, inverters and
# the root gate.
proc shift_clock_pins {mux_name} {
  set mux [[ord::get_db_block] findInst $mux_name]
  if {$mux eq "NULL"} {
    error "shift balance: no scan mux $mux_name"
  }
  set nets [list [[$mux findITerm Y] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$load getMTerm] getName] eq "CLK" && ![string match DLL* [$master getName]]} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "shift balance: no flop behind $mux_name"
  }
  return $pins
}

# Mean late rising arrival of the probe clock over timer pins, per corner,
# in ps.
proc shift_mean {pins} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set seen {}
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ shift_probe \^ \(clock prop\)} [$path tag] -> scene]} continue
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
  if {![dict size $sums]} {
    error "shift balance: scan_clk reaches none of [llength $pins] pins"
  }
  set means {}
  dict for {scene sum} $sums {
    if {[dict get $counts $scene] != [llength $pins]} {
      error "shift balance: scan_clk reaches [dict get $counts $scene] of [llength $pins] pins ($scene)"
    }
    dict set means $scene [expr {$sum / [dict get $counts $scene]}]
  }
  return $means
}

# Mean arrival of each domain's registers: the arrival at its scan mux output,
# which the chains move, and the tree below it, which they leave alone.
proc shift_arrivals {trees} {
  set arrivals {}
  dict for {domain below} $trees {
    set mux [dict get $::shift_domains $domain]
    dict for {scene at_mux} [shift_mean [list [get_pins $mux/Y]]] {
      dict set arrivals $domain $scene [expr {$at_mux + [dict get $below $scene]}]
    }
  }
  return $arrivals
}

proc shift_report {label arrivals} {
  set text {}
  dict for {scene hclk} [dict get $arrivals hclk] {
    set line [format "%s hclk %.1f" $scene $hclk]
    foreach domain {channel ring} {
      append line [format ", %s %.1f" $domain [dict get $arrivals $domain $scene]]
    }
    lappend text "$line ps"
  }
  puts "shift balance, $label: [join $text {; }]"
}

# CHAINS
# Cells of a domain's chain, from the scan_clk net towards the mux.
proc shift_chain {domain} {
  set block [ord::get_db_block]
  set net [[[$block findInst [dict get $::shift_domains $domain]] findITerm B1] getNet]
  set cells {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match shift_balance_* [[$driver getInst] getName]]} break
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# Adds or removes cells at the scan_clk end of a chain. New cells stand at the
# mux and are legalized later.
proc shift_resize {domain step} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mux [$block findInst [dict get $::shift_domains $domain]]
  set cells [shift_chain $domain]
  if {$step < 0} {
    remove_buffers {*}[lmap cell [lrange $cells 0 [expr {-$step - 1}]] {$cell getName}]
    return
  }
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set k 0} {$k < $step} {incr k} {
    set cells [shift_chain $domain]
    set load [expr {[llength $cells] ? [[lindex $cells 0] findITerm A] : [$mux findITerm B1]}]
    set name shift_balance_${domain}_[incr ::shift_serial]
    insert_buffer -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -buffer_cell $::shift_cell -location $location -buffer_name $name -net_name $name
    set cell [[[$load getNet] getFirstOutput] getInst]
    if {![string match ${name}* [$cell getName]]} {
      error "shift balance: insert_buffer left [$load getName] on [$cell getName]"
    }
    [[$cell findITerm Y] getNet] setSigType CLOCK
  }
}

# The count that brings a domain nearest the hclk registers at the slow
# corner, without passing them by more than the limit at any corner, from
# the gaps now and the delay of one cell at each corner.
proc shift_count {gaps steps slow} {
  set best 0
  set best_error ""
  for {set count -50} {$count <= 80} {incr count} {
    set passed 0
    dict for {scene gap} $gaps {
      if {$gap - $count * [dict get $steps $scene] < -$::shift_limit} {
        set passed 1
      }
    }
    if {$passed} continue
    set error [expr {abs([dict get $gaps $slow] - $count * [dict get $steps $slow])}]
    if {$best_error eq "" || $error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc shift_gaps {arrivals domain} {
  set gaps {}
  dict for {scene hclk} [dict get $arrivals hclk] {
    dict set gaps $scene [expr {$hclk - [dict get $arrivals $domain $scene]}]
  }
  return $gaps
}

# PROBE CLOCK
create_clock -name shift_probe -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports scan_mode]
set_propagated_clock [get_clocks shift_probe]
estimate_parasitics -placement

set shift_trees {}
foreach {domain mux} $::shift_domains {
  set below {}
  set at_mux [shift_mean [list [get_pins $mux/Y]]]
  dict for {scene mean} [shift_mean [shift_clock_pins $mux]] {
    dict set below $scene [expr {$mean - [dict get $at_mux $scene]}]
  }
  dict set shift_trees $domain $below
}
set shift_slow [lindex [dict keys [dict get $shift_trees hclk]] 0]
foreach scene [dict keys [dict get $shift_trees hclk]] {
  if {[string match *slow* $scene]} {
    set shift_slow $scene
  }
}
set shift_arrivals [shift_arrivals $shift_trees]
shift_report "before" $shift_arrivals

# DELAY CHAINS
# One cell first, to measure its delay in place, then the count that the
# gaps ask for, then single steps towards the count that the gaps then ask
# for, four at most.
set ::shift_serial 0
foreach domain {channel ring} {
  if {[llength [shift_chain $domain]]} {
    error "shift balance: the $domain scan mux has a chain already"
  }
  set gaps [shift_gaps $shift_arrivals $domain]
  if {[dict get $gaps $shift_slow] < $::shift_limit} {
    puts [format "shift balance, %s: %.1f ps before the hclk registers, no chain" $domain [dict get $gaps $shift_slow]]
    continue
  }
  shift_resize $domain 1
  estimate_parasitics -placement
  set trial [shift_gaps [shift_arrivals $shift_trees] $domain]
  set steps {}
  dict for {scene gap} $gaps {
    dict set steps $scene [expr {$gap - [dict get $trial $scene]}]
  }
  if {[dict get $steps $shift_slow] < 5.0} {
    error "shift balance: one $::shift_cell takes [format %.1f [dict get $steps $shift_slow]] ps"
  }
  set count [shift_count $gaps $steps $shift_slow]
  shift_resize $domain [expr {$count - 1}]
  estimate_parasitics -placement
  for {set round 0} {$round < 4} {incr round} {
    set gaps [shift_gaps [shift_arrivals $shift_trees] $domain]
    set step [shift_count $gaps $steps $shift_slow]
    if {!$step || ($step < 0 && [llength [shift_chain $domain]] <= 1)} break
    shift_resize $domain [expr {$step > 0 ? 1 : -1}]
    estimate_parasitics -placement
  }
  puts [format "shift balance, %s: %d %s, %s ps a cell" $domain [llength [shift_chain $domain]] $::shift_cell \
    [join [lmap {scene step} $steps {format "%s %.1f" $scene $step}] {, }]]
}

detailed_placement
estimate_parasitics -placement
set shift_arrivals [shift_arrivals $shift_trees]
shift_report "legalized" $shift_arrivals

# The chains keep to their muxes.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach domain {channel ring} {
  lassign [[[ord::get_db_block] findInst [dict get $::shift_domains $domain]] getLocation] x0 y0
  set far 0.0
  foreach cell [shift_chain $domain] {
    lassign [$cell getLocation] x y
    set far [expr {max($far, double(abs($x - $x0) + abs($y - $y0)) / $units)}]
  }
  puts [format "shift balance, %s: %d cells, the farthest %.1f um from the mux" $domain [llength [shift_chain $domain]] $far]
}

delete_clock [get_clocks shift_probe]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
