source [file join [file dirname [info script]] common.tcl]

measure::run {
  lassign [measure::open_db utilization] level stage
  set plan [measure::limit MEASURE_PLAN_PCT [expr {$level eq "cmp_partition" ? 54 : 0}] %]

  # AREAS
  # Utilization is the standard-cell area over the core area that macros
  # leave free. Fill does not count, taps and decaps do.
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
  if {$core_area <= 0} {
    measure::fail "the database has no core area"
  }
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  set fill 0
  set macros 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    set type [$master getType]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
      incr fill
    } elseif {[string match CORE* $type]} {
      incr cells
      set cell_area [expr {$cell_area + $size}]
      if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $size}]
      }
    }
  }
  set free [expr {$core_area - $macro_area}]
  if {$free <= 0} {
    measure::fail "macros cover the whole core"
  }
  if {$cells == 0} {
    measure::fail "no standard cell in the database"
  }
  set utilization [expr {100.0 * $cell_area / $free}]

  # REPORT
  puts [format "core %.1f um2, %d macros %.1f um2, free %.1f um2" $core_area $macros $macro_area $free]
  puts [format "standard cells %d, %.1f um2 (taps %.1f um2), fill cells left out: %d" $cells $cell_area $tap_area $fill]
  set detail [format "utilization %.1f%% at stage %s" $utilization $stage]
  if {$plan > 0} {
    append detail [format ", plan %s%% at the start of placement" $plan]
  }
  measure::finish 1 $detail
}
