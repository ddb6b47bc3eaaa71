source [file join [file dirname [info script]] common.tcl]

# Limit of a clock at this level, or "" where none applies. In the partition
# hclk gets its share of the 600 ps, and the channel clock the whole 420 ps
# from its port. At the top hclk is counted from the top's port to the
# registers inside the partitions.
proc insertion_limit {level clock hclk_limit channel_limit} {
  if {[string match hclk* $clock]} {
    return $hclk_limit
  }
  if {$level eq "cmp_partition" && [string match ch_* $clock]} {
    return $channel_limit
  }
  return ""
}

measure::run {
  lassign [measure::open_db insertion] level stage
  set hclk_limit [measure::limit MEASURE_HCLK_PS [expr {$level eq "cmp_partition" ? 320 : 600}]]
  set channel_limit [measure::limit MEASURE_CHANNEL_PS 420]
  set corner [measure::read_corner $level]
  measure::parasitics $corner

  # CLOCK PORT DRIVERS
  # Insertion counts from the clock port. In the partition the SDC's driving
  # cell on a clock port stands for the top's tree, whose delay the top's
  # share holds, so the SDC is read as for the timing views, with the clock
  # ports undriven. The top keeps its driver, which stands for the fabric's
  # clock buffer ahead of the 600 ps.
  if {$level eq "cmp_partition"} {
    set ::env(VIEW_SDC) 1
    puts "clock ports undriven, as for the timing views"
  }
  set mode [measure::read_constraints $level $stage]

  # REGISTERS OF THIS LEVEL
  # Flip-flops and macro clock pins, as for the skew. Arrival counts from the
  # clock's port, so a generated clock behind the channel mux carries the
  # mux, the scan mux and the root gate in its source latency.
  set sinks [measure::clock_sinks cmp_partition counts]
  puts [format "clock pins: %d flip-flops, %d macro pins; left out: %d latches, %d clock gates" \
    $counts(flop) $counts(macro) $counts(latch) $counts(gate)]
  set table [measure::sink_arrivals $sinks]

  # LATEST ARRIVAL PER CLOCK
  # {clock {time pin}}
  set latest {}
  dict for {clock scenes} $table {
    if {![dict exists $scenes $corner]} {
      measure::fail "$clock has no arrival at the $corner corner"
    }
    dict for {pin pair} [dict get $scenes $corner] {
      set time [lindex $pair 1]
      if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $time $pin]
      }
    }
  }

  # REGISTERS INSIDE THE PARTITIONS
  if {$level eq "hearne_cmp"} {
    dict for {inst pair} [measure::partition_arrivals $level $corner hclk hclk] {
      lassign $pair top inside
      set time [expr {[lindex $top 1] + [lindex $inside 1]}]
      if {![dict exists $latest hclk] || $time > [lindex [dict get $latest hclk] 0]} {
        dict set latest hclk [list $time "$inst (hclk pin [measure::ps [lindex $top 1]] ps, inside [measure::ps [lindex $inside 1]] ps)"]
      }
    }
  }
  if {![dict size $latest]} {
    measure::fail "no clock reaches a register (mode $mode)"
  }

  # VERDICT
  # The limits apply at the slow corner. At the fast corner the figures are
  # reported only.
  set misses {}
  set judged 0
  puts [format "%-12s %10s %6s  %s" clock "latest (ps)" limit "register"]
  foreach clock [lsort [dict keys $latest]] {
    lassign [dict get $latest $clock] time pin
    set limit [insertion_limit $level $clock $hclk_limit $channel_limit]
    puts [format "%-12s %10.1f %6s  %s" $clock $time [expr {$limit eq "" ? "--" : $limit}] $pin]
    if {$limit eq ""} continue
    incr judged
    if {$time > $limit} {
      lappend misses "$clock [measure::ps $time] ps against $limit ps"
    }
  }
  if {!$judged} {
    measure::fail "no clock with an insertion limit reaches a register (mode $mode)"
  }
  if {$stage < 4} {
    measure::finish 0 "the database has no clock tree yet ($corner corner, mode $mode)"
  }
  if {$corner ne "slow"} {
    measure::finish 1 "reported only, the limits apply at the slow corner (mode $mode)"
  }
  if {[llength $misses]} {
    measure::finish 0 "[join $misses {, }] (slow corner, mode $mode)"
  }
  measure::finish 1 "every clock within its limit (slow corner, mode $mode)"
}
