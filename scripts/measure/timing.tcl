source [file join [file dirname [info script]] common.tcl]

# SLACK OF ONE LEVEL, ONE CORNER AND ONE MODE
# The flow's estimate between sign-off runs: worst and total slack of setup
# and hold, with the count of failing endpoints, on the level's database in
# the mode SIGNOFF_MODE at MEASURE_CORNER, with MEASURE_SPEF (the flow's
# extraction or sign-off's) or the placement estimate. It passes when neither
# setup nor hold fails. Sign-off's timing check is the judge; this script is
# for the stages that sign-off does not read.
proc slack_summary {kind} {
  set worst [sta::worst_slack_cmd $kind]
  set total [sta::total_negative_slack_cmd $kind]
  set count [sta::endpoint_violation_count $kind]
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
}

measure::run {
  lassign [measure::open_db timing] level stage
  set corner [measure::read_corner $level]
  set parasitics [measure::parasitics $corner]
  set mode [measure::read_constraints $level $stage]
  if {[sta::endpoint_count] == 0} {
    measure::fail "no timing endpoints"
  }
  lassign [slack_summary max] setup_worst setup_total setup_count
  lassign [slack_summary min] hold_worst hold_total hold_count
  foreach {kind worst} [list max $setup_worst min $hold_worst] {
    if {![string is double -strict $worst] || abs($worst) > 1e9} {
      measure::fail "no $kind slack ($worst)"
    }
  }
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  measure::finish [expr {$setup_count == 0 && $hold_count == 0}] [format \
    "%s, %s corner, %s parasitics: setup %.1f ps (TNS %.1f ps, %d endpoints), hold %.1f ps (TNS %.1f ps, %d endpoints)" \
    $mode $corner $parasitics $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
