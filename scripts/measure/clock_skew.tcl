source [file join [file dirname [info script]] common.tcl]

measure::run {
  lassign [measure::open_db skew] level stage
  set limit [measure::limit MEASURE_SKEW_PS 80]
  set corner [measure::read_corner $level]
  measure::parasitics $corner
  set mode [measure::read_constraints $level $stage]

  # SINKS
  # Flip-flops and macro clock pins count. Lockup latches are left out: they
  # sit only on scan paths, open on the low phase, and exist to give the
  # segments of a chain half a cycle between trees. Clock gates are left out
  # because they are nodes of the tree, not its ends, and sign-off times
  # them with their own gating checks. At the top the partitions are left
  # out here and measured by partition_skew.tcl.
  set sinks [measure::clock_sinks cmp_partition counts]
  puts [format "clock pins: %d flip-flops, %d macro pins; left out: %d latches, %d clock gates, %d partition pins, %d without a clock-to-output arc" \
    $counts(flop) $counts(macro) $counts(latch) $counts(gate) $counts(skipped) $counts(none)]
  if {![llength $sinks]} {
    measure::fail "no register clock pin found"
  }
  set table [measure::sink_arrivals $sinks]
  if {![dict size $table]} {
    measure::fail "no clock reaches a register (mode $mode)"
  }

  # SPREAD PER DOMAIN
  # The skew of a domain is the spread of arrival over its sinks, taken
  # within the late and within the early analysis, whichever is larger, so
  # that the derates of the SDC do not count as skew. Each SDC clock is a
  # domain of its own.
  set worst 0.0
  set worst_clock ""
  puts [format "%-12s %7s %19s %19s %8s %6s" clock sinks "late min..max" "early min..max" skew limit]
  foreach clock [lsort [dict keys $table]] {
    if {![dict exists $table $clock $corner]} {
      measure::fail "$clock has no arrival at the $corner corner"
    }
    set pins [dict get $table $clock $corner]
    set early {}
    set late {}
    dict for {pin pair} $pins {
      lassign $pair min max
      lappend early [list $min $pin]
      lappend late [list $max $pin]
    }
    set early [lsort -real -index 0 $early]
    set late [lsort -real -index 0 $late]
    set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
    set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
    set skew [expr {max($late_spread, $early_spread)}]
    puts [format "%-12s %7d %8.1f..%-8.1f %8.1f..%-8.1f %8.1f %6s" $clock [dict size $pins] \
      [lindex $late 0 0] [lindex $late end 0] [lindex $early 0 0] [lindex $early end 0] $skew $limit]
    puts "    earliest [lindex $late 0 1], latest [lindex $late end 1]"
    if {$worst_clock eq "" || $skew > $worst} {
      set worst $skew
      set worst_clock $clock
    }
  }

  # VERDICT
  set detail "worst skew [measure::ps $worst] ps on $worst_clock ($corner corner, mode $mode) against $limit ps"
  if {$stage < 4} {
    measure::finish 0 "$detail, but the database has no clock tree yet"
  }
  measure::finish [expr {$worst <= $limit}] $detail
}
