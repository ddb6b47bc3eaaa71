source [file join [file dirname [info script]] common.tcl]

measure::run {
  lassign [measure::open_db skew_partitions] level stage
    if {$level ne "hearne_cmp"} {
    measure::fail "the skew across partitions is measured on hearne_cmp, not $level"
  }
  set limit [measure::limit MEASURE_SKEW_PS 100]
  set corner [measure::read_corner $level]
  measure::parasitics $corner
  set mode [measure::read_constraints $level $stage]

  # ARRIVAL AT EVERY PARTITION REGISTER
  # The top's tree to each partition's hclk pin, plus the partition's own
  # insertion from the min and max clock tree path of its timing view.
  set table [measure::partition_arrivals $level $corner hclk hclk]
  measure::note "the partition's insertion comes from its timing view, whose min and max tree paths carry the partition SDC's early and late derates, so the spread is pessimistic by up to 10% of that insertion"

  # SPREAD ACROSS PARTITIONS
  # As inside a partition, the spread is taken within the late and within the
  # early analysis of the top's tree, whichever is larger.
  puts [format "%-10s %19s %19s %21s" partition "top early..late" "inside min..max" "registers (late)"]
  set spreads {}
  foreach side {0 1} {
    set low ""
    set high ""
    dict for {inst pair} $table {
      lassign $pair top inside
      set at [lindex $top $side]
      set first [expr {$at + [lindex $inside 0]}]
      set last [expr {$at + [lindex $inside 1]}]
      if {$low eq "" || $first < $low} {
        set low $first
      }
      if {$high eq "" || $last > $high} {
        set high $last
      }
      if {$side == 1} {
        puts [format "%-10s %8.1f..%-8.1f %8.1f..%-8.1f %9.1f..%-9.1f" $inst [lindex $top 0] [lindex $top 1] \
          [lindex $inside 0] [lindex $inside 1] $first $last]
      }
    }
    lappend spreads [expr {$high - $low}]
  }
  set skew [tcl::mathfunc::max {*}$spreads]
  puts [format "spread %.1f ps late, %.1f ps early" [lindex $spreads 1] [lindex $spreads 0]]

  # VERDICT
  set detail "hclk skew across partitions [measure::ps $skew] ps ($corner corner, mode $mode) against $limit ps"
  if {$stage < 4} {
    measure::finish 0 "$detail, but the top has no clock tree yet"
  }
  measure::finish [expr {$skew <= $limit}] $detail
}
