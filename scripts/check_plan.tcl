set passed 0
set failed 0

proc report_item {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "check_plan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc give_up {detail} {
  report_item 0 read $detail
  finish
}

proc outside_of {items allowed} {
  set result {}
  foreach item $items {
    if {$item ni $allowed} {
      lappend result $item
    }
  }
  return $result
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fmt {value} {
  return [format %.2f $value]
}

# Anything that stops the script is a failure of the check.
if {[catch {
# INPUTS
foreach name {PLAN_DB PLAN_LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set (PLAN_DB: the placed database, PLAN_LEVEL: cmp_partition or hearne_cmp; optional PLAN_SETTINGS: make files, PLAN_STAGE: ORFS stage number)"
  }
}
set level $::env(PLAN_LEVEL)
if {$level ni {cmp_partition hearne_cmp}} {
  give_up "unknown level $level"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set db_path $::env(PLAN_DB)
if {![file readable $db_path]} {
  give_up "no database at $db_path"
}
set settings_files [list [file join $root flow $level config.mk]]
if {[info exists ::env(PLAN_SETTINGS)]} {
  set settings_files $::env(PLAN_SETTINGS)
}

# Flow stage, as ORFS numbers its results: 2 floorplan, 3 placement, 4 clock
# tree, 5 routing, 6 final. Chains are stitched after global placement.
if {[info exists ::env(PLAN_STAGE)]} {
  set stage $::env(PLAN_STAGE)
} elseif {![regexp {^(\d)_(\d)?} [file tail $db_path] -> stage step]} {
  give_up "PLAN_STAGE is not set and [file tail $db_path] carries no stage number"
} else {
  set stage [expr {$stage == 3 && $step ne "" && $step < 3 ? 2.5 : $stage}]
}
if {![string is double -strict $stage]} {
  give_up "PLAN_STAGE must be a number, not $stage"
}

# SETTINGS
# Make assignments, with $(NAME) taken from earlier lines. Includes are
# followed; conditionals and make functions are not, so a value that still
# holds $( can't be read. FLOW_DIR and PROJECT_ROOT are this checkout's.
proc read_make {path vars} {
  if {![file readable $path]} {
    give_up "no settings file $path"
  }
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  global root
  dict set vars FLOW_DIR [file join $root flow]
  dict set vars PROJECT_ROOT $root
  foreach line [split $text "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^include\s+(\S+)$} $line -> name]} {
      set vars [read_make [expand $name $vars] $vars]
    } elseif {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$} $line -> name op value]} {
      if {$name in {FLOW_DIR PROJECT_ROOT}} continue
      set value [expand $value $vars]
      if {$op eq "?=" && [dict exists $vars $name]} continue
      if {$op eq "+=" && [dict exists $vars $name]} {
        set value "[dict get $vars $name] $value"
      }
      dict set vars $name $value
    }
  }
  return $vars
}

proc expand {value vars} {
  dict for {name known} $vars {
    set value [string map [list "\$($name)" $known] $value]
  }
  return [string trim $value]
}

set settings {}
foreach path $settings_files {
  set settings [read_make $path $settings]
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  set value [dict get $settings $name]
  if {[string match {*$(*} $value]} {
    give_up "setting $name = $value can't be expanded"
  }
  return $value
}

# DATABASE
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$db_path holds no block"
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_plan: $level, [file tail $db_path], stage $stage"
puts "check_plan: die [fmt [um [$die dx]]] x [fmt [um [$die dy]]] um, core [fmt [um [$core dx]]] x [fmt [um [$core dy]]] um"

# THE PLAN
# Sides and layers of pins by prefix, macro counts and orientations, chains.
if {$level eq "cmp_partition"} {
  set pin_sides {
    {host_*  N {M3 M5}}
    {chan_*  S {M5}}
    {meta_*  E {M4}}
    {mfill_* E {M4}}
    {free_*  E {M4}}
    {ring_*  E {M4}}
    {scan_*  E {M4}}
  }
  set planned_macros {}
  set chain_count 8
  set max_layer M5
  set scan_script [file join $root flow $level scan.tcl]
} else {
  set pin_sides {
    {host*   N {}}
    {chan*   S {}}
    {ring_*  W {}}
    {scan_*  W {}}
  }
  set planned_macros {fakeram_256x64 8 fakeram7_64x28 8 fakeram7_256x32 1 cmp_partition 8}
  set chain_count 10
  set max_layer M7
  set scan_script [file join $root flow $level scan.tcl]
}
set utilization_range {50 60}
set pin_channel 10.0
set non_scan_flops {*rst_sync.* *reset_sync.* *u_clock_mux.* u_clocks.*}

set macros {}
set cell_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$stage >= 3} {
  report_item [expr {[llength $unplaced] == 0}] placed \
    "[llength $unplaced] instances unplaced[expr {[llength $unplaced] ? ", first [lindex $unplaced 0]" : ""}]"
}

# UTILIZATION
# Cells and taps over the core less the macros, as the plan counts it.
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
  give_up "the macros fill the core"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set detail "[fmt $utilization]% of [fmt $free_area] um2 free core"
if {$level eq "cmp_partition" && $stage < 4} {
  lassign $utilization_range low high
  report_item [expr {$utilization >= $low && $utilization <= $high}] utilization "$detail (plan: 54%, $low to $high% before the tree)"
} else {
  report_item 1 utilization "$detail (reported only: the bound holds at the partition before the tree)"
}

# OUTLINE
# The die is about 4:1. At the partition it is the die that the top builds
# from this outline, with the top's strips, channels and column.
source [file join $root flow hearne_cmp setup.tcl]
set ratio_range {3.8 4.2}
if {$level eq "cmp_partition"} {
  set die_width [expr {2 * $side_strip + 8 * ([um [$die dx]] + $channel) + $column_width + 2 * $mirror_shift}]
  set die_height [expr {[um [$die dy]] + 2 * $edge_strip}]
} else {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
}
set ratio [expr {$die_width / $die_height}]
lassign $ratio_range low high
report_item [expr {$ratio >= $low && $ratio <= $high}] die_ratio \
  "die [fmt $die_width] x [fmt $die_height] um, [fmt $ratio]:1 (plan: about 4:1, $low to $high)"

# MACROS AND KEEP-OUTS
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_ok [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $planned_macros]}]
report_item $count_ok macro_count "placed {$counts}, planned {$planned_macros}"

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {[llength $macros] == 0} {
  report_item 1 keepouts "no macros at this level"
} elseif {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  report_item 0 keepouts "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y are not set"
} else {
  # No row and no standard cell may enter a macro's keep-out.
  set bad {}
  set dbu [$block getDbUnitsPerMicron]
  set grow_x [expr {round($halo_x * $dbu)}]
  set grow_y [expr {round($halo_y * $dbu)}]
  set rows [$block getRows]
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
                      [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
    lassign $keepout x0 y0 x1 y1
    foreach row $rows {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        lappend bad "row [$row getName] in the keep-out of [$inst getName]"
        break
      }
    }
  }
  # Cells have no place of their own before global placement.
  foreach other [expr {$stage >= 3 ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    set c [$other getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$c xMin] < [$box xMax] + $grow_x && [$c xMax] > [$box xMin] - $grow_x
          && [$c yMin] < [$box yMax] + $grow_y && [$c yMax] > [$box yMin] - $grow_y} {
        lappend bad "[$other getName] in the keep-out of [$inst getName]"
      }
    }
    if {[llength $bad] > 20} break
  }
  report_item [expr {[llength $bad] == 0}] keepouts \
    "[llength $macros] macros with ${halo_x} x ${halo_y} um keep-outs[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
}

# MACRO ORIENTATION
# SRAM pins are on the left edge, so R0 puts them west and MY east. The
# strip of one pin channel beside that edge must be free of other macros.
# Partitions 4 to 7 are mirrored so that their east-edge pins face the
# center column.
if {[llength $macros] == 0} {
  report_item 1 orientation "no macros at this level"
} else {
  set bad {}
  set dbu [$block getDbUnitsPerMicron]
  set channel [expr {round($pin_channel * $dbu)}]
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {$master eq "cmp_partition"} {
      if {![regexp {^u_part(\d)$} $name -> index]} {
        lappend bad "$name is no u_part<i>"
        continue
      }
      set wanted [expr {$index < 4 ? "R0" : "MY"}]
      if {$orient ne $wanted} {
        lappend bad "$name is $orient, not $wanted"
      }
      continue
    }
    if {$orient ni {R0 MY}} {
      lappend bad "$name is $orient"
      continue
    }
    set box [$inst getBBox]
    if {$orient eq "R0"} {
      set strip [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
    lassign $strip x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      lappend bad "$name has its pins against the core edge"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set o [$other getBBox]
      if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
        lappend bad "$name has [$other getName] in its pin channel"
      }
    }
  }
  report_item [expr {[llength $bad] == 0}] orientation \
    "[llength $macros] macros[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ", SRAMs R0 or MY with a free pin channel, partitions 4 to 7 mirrored"}]"
}

# PIN SIDES
proc pin_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend sides N }
      if {[$box yMin] == [$die yMin]} { lappend sides S }
      if {[$box xMax] == [$die xMax]} { lappend sides E }
      if {[$box xMin] == [$die xMin]} { lappend sides W }
    }
  }
  return [lsort -unique $sides]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach rule $pin_sides {
  lassign $rule pattern wanted layers
  set count 0
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr count
    set sides [pin_side $bterm $die]
    if {$sides ne $wanted} {
      lappend bad "[$bterm getName] on {$sides}"
    } elseif {[llength $layers] && [llength [outside_of [pin_layers $bterm] $layers]]} {
      lappend bad "[$bterm getName] on [pin_layers $bterm]"
    }
  }
  report_item [expr {$count > 0 && [llength $bad] == 0}] "pins $pattern" \
    "$count pins, plan: $wanted edge[expr {[llength $layers] ? " on $layers" : ""}][expr {[llength $bad] ? ", off plan: [lrange $bad 0 4]" : ""}]"
}

# At the top, each channel's host and channel pins stand over its own
# partition, so the channels run in the fabric's order from west to east.
if {$level eq "hearne_cmp"} {
  set bad {}
  for {set index 0} {$index < 8} {incr index} {
    set part [$block findInst u_part$index]
    if {$part eq "NULL"} {
      lappend bad "no u_part$index"
      continue
    }
    set box [$part getBBox]
    foreach bterm [$block getBTerms] {
      if {![regexp "^(host|chan)${index}_" [$bterm getName]]} continue
      set x [lindex [pin_center $bterm] 0]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend bad "[$bterm getName] outside u_part$index"
      }
    }
  }
  report_item [expr {[llength $bad] == 0}] "pins over partitions" \
    "[expr {[llength $bad] ? [lrange $bad 0 4] : "host<i> and chan<i> pins lie over u_part<i>"}]"
}

# SCAN CHAINS
# Chains run from scan_in[k] to scan_out[k] through SI and QN of the scan
# flops, D and Q of lockup latches, buffers and inverters, and at the top
# through the partitions' own scan_in[k] and scan_out[k].
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# The next hop of a chain from a net: the one load that carries it on.
proc chain_next {net} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend hops [list flop $inst QN]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend hops [list latch $inst Q]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend hops [list buffer $inst Y]
    } elseif {$master eq "cmp_partition" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend hops [list block $inst "scan_out\[$bit\]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend hops [list port $bterm $bit]
    }
  }
  # A buffer tree may branch to functional loads only at the scan flops'
  # outputs, so a chain net has exactly one scan hop. Where a scan flop's
  # output feeds several buffers, as at the top's chain tails, the chain
  # goes on through the one buffer whose tree reaches a scan hop.
  set scan [lsearch -all -inline -not -index 0 $hops buffer]
  if {[llength $scan] == 1} {
    return [lindex $scan 0]
  }
  if {[llength $scan] == 0 && [llength $hops] == 1} {
    return [lindex $hops 0]
  }
  if {[llength $scan] == 0} {
    set onward {}
    foreach hop $hops {
      set iterm [[lindex $hop 1] findITerm [lindex $hop 2]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reaches_scan [$iterm getNet] 64]} {
        lappend onward $hop
      }
    }
    if {[llength $onward] == 1} {
      return [lindex $onward 0]
    }
  }
  return [list branch [llength $hops]]
}

# Whether a scan hop lies behind net through at most depth buffers.
proc reaches_scan {net depth} {
  if {$depth == 0} {
    return 0
  }
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D") ||
        ($master eq "cmp_partition" && [string match scan_in* $pin])} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_scan $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

set in_ports {}
set out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend in_ports $bit }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} { lappend out_ports $bit }
}
report_item [expr {[llength $in_ports] == $chain_count && [llength $out_ports] == $chain_count}] scan_ports \
  "[llength $in_ports] scan_in and [llength $out_ports] scan_out bits, plan: $chain_count chains"

# Chain count in the flow's stitching call.
if {![file readable $scan_script]} {
  report_item 0 scan_settings "no scan script $scan_script"
} else {
  set handle [open $scan_script]
  set script_text [read $handle]
  close $handle
  set own [expr {$level eq "cmp_partition" ? 8 : 2}]
  if {[regexp {stitch_scan_chains\s+(\d+)} $script_text -> stitched]} {
    report_item [expr {$stitched == $own}] scan_settings "[file tail $scan_script] stitches $stitched chains of its own, plan: $own"
  } else {
    report_item 0 scan_settings "no stitch_scan_chains call in $scan_script"
  }
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    set kept 0
    foreach pattern $non_scan_flops {
      if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {!$kept} { lappend plain_flops [$inst getName] }
  }
}
if {$stage >= 2} {
  report_item [expr {[llength $plain_flops] == 0}] scan_swap \
    "[llength $scan_flops] scan flops, [llength $plain_flops] other flops outside the reset synchronizers and clock mux[expr {[llength $plain_flops] ? ", first [lrange $plain_flops 0 2]" : ""}]"
}

set stitched 0
foreach bit $in_ports {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$net ne "NULL" && [lindex [chain_next $net] 0] ne "branch"} {
    set stitched 1
  }
}
if {$stage < 3} {
  report_item 1 scan_chains "not stitched before global placement (stage $stage)"
} elseif {!$stitched} {
  report_item 0 scan_chains "no chain starts at a scan_in pin after global placement"
} else {
  set seen {}
  set bad {}
  set lengths {}
  foreach bit [lsort -integer $in_ports] {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set hop [chain_next $net]
      lassign $hop kind object out
      if {$kind eq "branch"} {
        set end "branches $object ways at [$net getName]"
        break
      }
      if {$kind eq "port"} {
        set end [expr {$out == $bit ? "" : "ends at scan_out\[$out\]"}]
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $seen [$object getName]]} {
          set end "meets [$object getName] twice"
          break
        }
        dict set seen [$object getName] $bit
        incr length
      }
      set iterm [$object findITerm $out]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL"} {
        set end "stops at [$object getName]/$out"
      }
    }
    if {$end ne ""} {
      lappend bad "chain $bit $end"
    }
    lappend lengths $length
  }
  set missing [expr {[llength $scan_flops] - [dict size $seen]}]
  if {$missing} {
    lappend bad "$missing scan flops on no chain"
  }
  report_item [expr {[llength $bad] == 0}] scan_chains \
    "[llength $lengths] chains of {$lengths} flops, [dict size $seen] of [llength $scan_flops] scan flops[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
}

# GRID PADS ON TRACKS
# Each M2 to M5 via stack of the power grid leaves an M3 pad on its rail.
# The M3 rules allow a pad of that width beside the neighbour tracks' wires
# only when it is centred on an M3 track; 3 to 9 nm off, the next track's
# wire stands 9 to 15 nm from it against 18 nm of spacing (runs: Top,
# router violations in the centre column (t10)). Every cut-layer via of the
# supply nets' special wires with an M3 shape is held to the M3 track grid.
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set grid [$block findTrackGrid $m3]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  report_item 0 grid_pads "no single M3 track pattern in x to check against"
} else {
  lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
  set pads 0
  set off_track 0
  set examples {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M3"} continue
          incr pads
          set centre [expr {$via_x + ([$shape xMin] + [$shape xMax]) / 2}]
          set offset [expr {($centre - $track_origin) % $track_pitch}]
          if {$offset != 0} {
            incr off_track
            if {[llength $examples] < 3} {
              lappend examples "[$net getName] at ([fmt [um $via_x]], [fmt [um $via_y]]) [expr {$offset > $track_pitch / 2 ? $offset - $track_pitch : $offset}] dbu"
            }
          }
        }
      }
    }
  }
  set swires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      incr swires [llength [$net getSWires]]
    }
  }
  if {$swires == 0 && $stage < 3} {
    report_item 1 grid_pads "no power grid yet"
  } elseif {$pads == 0} {
    report_item 0 grid_pads "no M3 via shapes on the supply nets"
  } else {
    report_item [expr {$off_track == 0}] grid_pads \
      "$off_track of $pads M3 via shapes of the supply grid off the M3 tracks (pitch $track_pitch, origin $track_origin dbu)[expr {$off_track ? ": [join $examples {; }]" : ""}]"
  }
}

# ROUTING LAYERS
set flow_max [setting MAX_ROUTING_LAYER]
report_item [expr {$flow_max eq $max_layer}] routing_settings "MAX_ROUTING_LAYER = '$flow_max', plan: $max_layer"

# Wires above the plan's layer, and at the top wires on M1 to M5 over the
# partitions (their abstracts block those layers).
set top_routing [[$tech findLayer $max_layer] getRoutingLevel]
set parts {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "cmp_partition"} {
    set box [$inst getBBox]
    lappend parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set part_master [$inst getMaster]
  }
}
set wired 0
set bad {}
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op ni $wire_ops} continue
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    if {[$layer getRoutingLevel] > $top_routing} {
      lappend bad "[$net getName] on [$layer getName]"
      break
    }
  }
  if {[llength $bad] > 20} break
}
if {$wired == 0} {
  report_item 1 routing_layers "no signal wires yet"
} else {
  report_item [expr {[llength $bad] == 0}] routing_layers \
    "$wired routed nets up to $max_layer[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"
}
if {[llength $parts]} {
  # The partition must be closed to the top on M1 to M5 over its whole area.
  # The top reads its abstract with M5 open (flow/hearne_cmp/partition_view.tcl)
  # and closes M5 with routing obstructions from the global route on
  # (flow/hearne_cmp/route.tcl).
  set blocked {}
  foreach obstruction [$part_master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend blocked [$layer getName]
    }
  }
  set blocked [lsort -unique $blocked]
  set open_layers [outside_of {M1 M2 M3 M4 M5} $blocked]
  if {$level eq "hearne_cmp" && $open_layers eq "M5" && $stage < 5} {
    report_item 1 partition_blockage \
      "cmp_partition blocks {$blocked}, M5 is closed by route.tcl at the global route"
  } elseif {$level eq "hearne_cmp" && $open_layers eq "M5"} {
    set closed 0
    foreach part $parts {
      lassign $part x_low y_low x_high y_high
      set area 0.0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
        set width [expr {min($x_high, [$box xMax]) - max($x_low, [$box xMin])}]
        set height [expr {min($y_high, [$box yMax]) - max($y_low, [$box yMin])}]
        if {$width > 0 && $height > 0} {
          set area [expr {$area + double($width) * $height}]
        }
      }
      # The openings around the partition's own pins take well under 1%.
      if {$area >= 0.99 * double($x_high - $x_low) * ($y_high - $y_low)} {
        incr closed
      }
    }
    report_item [expr {$closed == [llength $parts]}] partition_blockage \
      "cmp_partition blocks {$blocked}, M5 closed by routing obstructions over $closed of [llength $parts] partitions"
  } else {
    report_item [expr {[llength $open_layers] == 0}] partition_blockage \
      "cmp_partition blocks {$blocked}, plan: M1 to M5 with the top on M6 and M7 above"
  }
}

if {[llength $unplaced] && $stage >= 3} {
  puts "check_plan: note: unplaced instances make the utilization and keep-outs partial"
}
} message]} {
  report_item 0 run "stopped: $message"
}
finish
