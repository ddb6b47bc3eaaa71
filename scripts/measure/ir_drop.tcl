source [file join [file dirname [info script]] common.tcl]

# SIGN-OFF SETTINGS
# The macro powers of [power] and the feed points of [power.sources] in the
# level's sign-off configuration, so that this script and sign-off load the
# grid alike.
proc power_settings {path} {
  set handle [open [measure::readable $path]]
  set text [read $handle]
  close $handle
  if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $text -> table]} {
    measure::fail "$path has no macro_mw table under \[power\]"
  }
  set macros {}
  foreach entry [split $table ,] {
    if {![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
      measure::fail "cannot read '$entry' in macro_mw of $path"
    }
    dict set macros $master $milliwatts
  }
  set start [string first "\n\[power.sources\]" $text]
  if {$start < 0} {
    measure::fail "$path has no \[power.sources\] table"
  }
  set sources {}
  set net ""
  foreach line [lrange [split [string range $text $start end] "\n"] 2 end] {
    if {[regexp {^\[} $line]} break
    if {[regexp {^(\w+)\s*=\s*\[\s*$} $line -> net]} continue
    if {[regexp {^\]} $line]} {
      set net ""
      continue
    }
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {$net eq ""} {
      measure::fail "cannot read '$line' in \[power.sources\] of $path"
    }
    set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line]
    if {![llength $points]} {
      measure::fail "cannot read '$line' in \[power.sources\] of $path"
    }
    foreach {all layer x y} $points {
      dict lappend sources $net [list $layer $x $y]
    }
  }
  return [list $macros $sources]
}

# GRID
# The database's own grid, or a new one from a grid script in place of it.
# The new grid is built on the placed database as the floorplan builds it,
# followed by its trim script. The old supply pins go too, since pdngen
# makes its own and PSM finds the old ones unconnected.
proc rebuild_grid {script trim} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
      incr removed
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  puts "grid: $removed special wires and the supply pins of the old grid taken out"
  source [measure::readable $script]
  pdngen
  if {$trim ne "none"} {
    source [measure::readable $trim]
  }
}

proc floating_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# {instance x y voltage} of the worst supply terminal in a voltage file of
# analyze_power_grid: the lowest on a power net, the highest on a ground net.
proc worst_terminal {path ground} {
  set handle [open [measure::readable $path]]
  gets $handle
  set worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    if {![string is double -strict $voltage]} {
      close $handle
      measure::fail "cannot read '$line' in $path"
    }
    if {$worst eq "" || ($ground && $voltage > [lindex $worst 3]) ||
        (!$ground && $voltage < [lindex $worst 3])} {
      set worst [list $inst $x $y $voltage]
    }
  }
  close $handle
  if {$worst eq ""} {
    measure::fail "$path lists no terminal"
  }
  return $worst
}

measure::run {
  lassign [measure::open_db ir_drop] level stage
  if {$level ne "hearne_cmp"} {
    measure::fail "the drop is judged at the top, not in $level"
  }
  set limit [measure::limit MEASURE_IR_PCT 2.0 %]
  set supply [measure::limit MEASURE_SUPPLY 0.70 V]
  set out [file normalize [measure::env MEASURE_OUT [file join $measure::root build ir_drop]]]
  file mkdir $out
  # The power tables stand in the settings that the sign-off and CI
  # configurations both include.
  set config [measure::env MEASURE_CONFIG [file join $measure::root signoff $level.common.toml]]
  lassign [power_settings $config] macros sources

  # Cells added after the floorplan can lack their supply nets until the
  # flow's next global_connect, and PSM leaves such cells out unseen.
  set block [ord::get_db_block]
  set floating [floating_supply_pins]
  if {$floating} {
    global_connect
    measure::note "$floating supply pins had no net and were joined by global_connect"
    if {[floating_supply_pins]} {
      measure::fail "[floating_supply_pins] supply pins have no net after global_connect"
    }
  }

  set grid [measure::env MEASURE_GRID keep]
  if {$grid ne "keep"} {
    set trim [measure::env MEASURE_GRID_TRIM [file join $measure::root flow $level pdn_trim.tcl]]
    rebuild_grid $grid $trim
    puts "grid: $grid, trimmed by $trim"
  } else {
    puts "grid: the database's own"
  }

  # POWER
  # Typical corner, as sign-off judges the drop. The partitions draw what
  # their Liberty gives them, and each SRAM draws its Liberty power plus the
  # plan's figure from macro_mw. A power table in the form of sign-off's
  # power/instances.tsv (MEASURE_POWER) gives the workload's figure for
  # every instance it names. Without one, OpenSTA's default activity stands
  # in.
  set table [measure::env MEASURE_POWER none]
  set added 0.0
  if {$table eq "none"} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    foreach file [measure::corner_libs $level typical] {
      read_liberty $file
    }
    measure::read_constraints $level $stage
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    measure::note "activity is OpenSTA's default from the SDC's clocks, not the workload's"
    set srams {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $macros $master]} continue
      # OpenSTA takes a net's activity from its driver, so the SRAM clock is
      # set there, on the buffer that drives it.
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [$inst getName]/clk]] -filter "direction == output"] {
        set_power_activity -pins $driver -activity 2 -duty 0.5
      }
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macros $master] * 1e-3}]
      set added [expr {$added + [dict get $macros $master] * 1e-3}]
      lappend srams [$inst getName]
    }
    if {![llength $srams]} {
      measure::fail "no instance of [join [dict keys $macros] {, }] in the database"
    }

    # PSM adds the figure above to an SRAM's Liberty power in its currents,
    # but prints only the figure in its total, so the Liberty part is
    # counted here for the report.
    tee -quiet -variable listing [list report_power -instances [get_cells $srams]]
    set liberty 0.0
    set counted 0
    foreach line [split $listing "\n"] {
      if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage watts name]} {
        set liberty [expr {$liberty + $watts}]
        incr counted
      }
    }
    if {$counted != [llength $srams]} {
      measure::fail "report_power gave $counted of [llength $srams] SRAMs"
    }
    puts [format "power: OpenSTA, %d SRAMs at %.1f mW of Liberty power with %.1f mW added" \
      [llength $srams] [expr {$liberty * 1e3}] [expr {$added * 1e3}]]

    # In the workload every SRAM clock runs each cycle, which its Liberty
    # prices at about 2.8 mW a macro. Before the clock tree OpenSTA keeps
    # the activity it derives for the SRAM clocks and ignores the setting.
    if {$liberty < 2.5e-3 * [llength $srams]} {
      measure::note [format "the SRAMs' clocks are not running every cycle in OpenSTA here (%.1f mW of Liberty power in all), so the drop at the SRAMs is understated; a power table or a database with its clock tree avoids this" [expr {$liberty * 1e3}]]
    }
  } else {
    # The table names instances as sign-off prints them, without the
    # escapes that the database keeps in bus-bit names.
    foreach inst [$block getInsts] {
      set plain([string map {\\ ""} [$inst getName]]) [$inst getName]
    }
    set handle [open [measure::readable $table]]
    if {[lrange [split [gets $handle] "\t"] 0 1] ne {instance cell} } {
      close $handle
      measure::fail "$table is not a power table with instance and cell columns"
    }
    set named 0
    set missing 0
    set total 0.0
    while {[gets $handle line] >= 0} {
      set fields [split $line "\t"]
      lassign $fields name master
      set watts [lindex $fields end]
      if {![string is double -strict $watts]} {
        close $handle
        measure::fail "cannot read '$line' in $table"
      }
      if {[dict exists $macros $master]} {
        set watts [expr {$watts + [dict get $macros $master] * 1e-3}]
        set added [expr {$added + [dict get $macros $master] * 1e-3}]
      }
      if {![info exists plain($name)]} {
        incr missing
        continue
      }
      set listed($plain($name)) 1
      if {$watts > 0} {
        set_pdnsim_inst_power -inst $plain($name) -power $watts
      }
      set total [expr {$total + $watts}]
      incr named
    }
    close $handle
    if {$named == 0 || $added == 0} {
      measure::fail "$table names no instance of the database or no SRAM"
    }
    set without 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && ![info exists listed([$inst getName])]} {
        incr without
      }
    }
    puts [format "power: %s, %d instances at %.1f mW (%.1f mW of it the plan's SRAM figures), %d rows name no instance here, %d standard cells have no row" \
      $table $named [expr {$total * 1e3}] [expr {$added * 1e3}] $missing $without]
    if {$missing || $without} {
      measure::note "the power table and the database differ: $missing rows unused, $without standard cells draw nothing"
    }
  }

  # RESISTANCE
  # The platform's layer values from setRC.tcl. Its wire values want a
  # Liberty's units, and a power table loads none, so only its set_layer_rc
  # lines are taken. The platform gives M8 and M9 no resistance (PSM-0021),
  # so they get the value that sign-off takes, 0.01 kohm/um at the 40 nm
  # default width.
  if {$table ne "none"} {
    set_cmd_units -resistance kOhm -capacitance fF -distance um -time ps
  }
  set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[string match "set_layer_rc *" $line]} {
      eval $line
    }
  }
  close $handle
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance 0.01 -capacitance 1e-10
  }

  # DROP PER RAIL
  set results {}
  set ok 1
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      measure::fail "no net $net_name"
    }
    set ground [expr {[$net getSigType] eq "GROUND"}]
    set volts [expr {$ground ? 0.0 : $supply}]
    if {![dict exists $sources $net_name]} {
      measure::fail "$config gives no feed point for $net_name"
    }
    set vsrc [file join $out $net_name.vsrc]
    set handle [open $vsrc w]
    foreach point [dict get $sources $net_name] {
      lassign $point layer x y
      if {$layer ne "M9"} {
        close $handle
        measure::fail "feed point $point of $net_name is not on M9, the grid's top layer"
      }
      puts $handle "$x,$y,0,$volts"
    }
    close $handle

    check_power_grid -net $net_name
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltage_file [file join $out $net_name.voltage.csv]
    tee -variable report [list analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file]
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+) V} $report -> drop] ||
        ![regexp {Total power\s*:\s*([-0-9.eE+]+) W} $report -> total]} {
      measure::fail "no worst drop or total power in the report of $net_name"
    }
    lassign [worst_terminal $voltage_file $ground] inst x y voltage
    set inst_drop [expr {$ground ? $voltage : $supply - $voltage}]
    if {$table eq "none"} {
      set total [expr {$total + $liberty}]
    }
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "%s: worst %.2f%% (%.1f mV) of %.2f V at %.1f mW, worst terminal %s (%.1f, %.1f um) %.1f mV" \
      $net_name $percent [expr {$drop * 1e3}] $supply [expr {$total * 1e3}] $inst $x $y [expr {$inst_drop * 1e3}]]
    lappend results [format "%s %.2f%% at %s" $net_name $percent $inst]
    if {$percent > $limit} {
      set ok 0
    }
  }

  # VERDICT
  measure::finish $ok "[join $results {, }] against $limit%"
}
