source [file join [file dirname [info script]] open_mode.tcl]
set mode $::env(SIGNOFF_MODE)
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches no|no .* matched} $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# In shift, the flow's sessions leave scan_en free (SDC_SCAN_EN_FREE, see the
# partition's constraints), since OpenSTA passes no clock edge through an ICG
# whose SE is held at 1. The free scan_en is an input without a delay, so
# every scan flop's SE pin is then unconstrained (37,366 on run s10's routed
# layout). Sign-off holds scan_en at 1, its early constrained check times
# shift and runs right after this one in CI, so shift is left to it here. In full and
# reduced, scan_en is 0 by case analysis and a scan flop's SI pin is never
# captured, but the SI arc carries no condition, so SI endpoints are skipped.
# A register fed only from an unclocked input under set_max_delay (the
# part_id strap) is timed against that bound, which OpenSTA still lists as
# unconstrained, so an endpoint whose worst path is a path-delay check passes.
set skipped 0
set bounded 0
if {$mode eq "shift"} {
  puts "ci-place (shift): unconstrained endpoints not judged here, see sign-off's early constrained check"
} else {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set setup_messages [sta::redirect_string_end]
  foreach line [split $setup_messages "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {/SI$} [string trim $line]]} {
      incr skipped
      continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} [string trim $line]]} continue
    set ends [find_timing_paths -to [get_pins -quiet [string trim $line]] -group_path_count 1]
    if {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay]} {
      incr bounded
      continue
    }
    lappend failures "check_setup: $line"
  }
  puts "ci-place ($mode): $skipped scan SI endpoints skipped, $bounded endpoints timed by a max-delay bound"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net: $message"
  }
}

puts "ci-place ($mode): [llength $macros] macros checked"
foreach failure $failures {
  puts "FAIL: $failure"
}
set result [open $::env(REPORTS_DIR)/ci_place_$mode.txt w]
puts $result [expr {[llength $failures] ? "FAIL [llength $failures]" : "PASS"}]
close $result
exit [expr {[llength $failures] > 0}]
