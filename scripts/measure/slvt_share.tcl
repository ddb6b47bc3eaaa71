source [file join [file dirname [info script]] common.tcl]

# Standard cells that carry a signal. Macros, fill, taps, decaps and other
# cells with only supply pins are physical and do not count.
proc logic_cell {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

measure::run {
  lassign [measure::open_db slvt] level stage
  set limit [measure::limit MEASURE_SLVT_PCT 25 %]

  # COUNT BY THRESHOLD VOLTAGE
  # The ASAP7 cell names end in _R, _L or _SL for RVT, LVT and SLVT.
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  array set count {RVT 0 LVT 0 SLVT 0 other 0}
  array set area {RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0}
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      incr physical
      continue
    }
    switch -glob -- [$master getName] {
      *_ASAP7_75t_SL { set flavor SLVT }
      *_ASAP7_75t_L  { set flavor LVT }
      *_ASAP7_75t_R  { set flavor RVT }
      default        { set flavor other }
    }
    incr count($flavor)
    set area($flavor) [expr {$area($flavor) + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  }
  set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT) + $count(other)}]
  set total_area [expr {$area(RVT) + $area(LVT) + $area(SLVT) + $area(other)}]
  if {$cells == 0} {
    measure::fail "no standard cell with a signal pin in the database"
  }

  # REPORT
  puts [format "%-6s %9s %8s %12s %8s" flavor cells share "area (um2)" share]
  foreach flavor {RVT LVT SLVT other} {
    puts [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $flavor $count($flavor) \
      [expr {100.0 * $count($flavor) / $cells}] $area($flavor) [expr {100.0 * $area($flavor) / $total_area}]]
  }
  puts [format "%-6s %9d %8s %12.1f" total $cells "" $total_area]
  puts "left out: $physical macros and physical-only cells (fill, taps, decaps)"
  if {$count(other)} {
    measure::note "$count(other) cells carry no ASAP7 threshold suffix"
  }

  # VERDICT
  # Judged by count, as the specification states the limit in cells.
  set share [expr {100.0 * $count(SLVT) / $cells}]
  set area_share [expr {100.0 * $area(SLVT) / $total_area}]
  measure::finish [expr {$share <= $limit}] \
    [format "SLVT %.2f%% of %d cells (%.2f%% of their area) against %s%%" $share $cells $area_share $limit]
}
