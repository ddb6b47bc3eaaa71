source [file join [file dirname [info script]] common.tcl]

# Partition pins that the top's own logic drives or reads, registered on
# both sides of the boundary.
set boundary_ports {meta_* mfill_* free_*}

# Worst slack in ps of the paths through pins, or "" where none is timed.
proc worst_through {pins side scene} {
  set ends [find_timing_paths -through $pins -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set measure::key "hearne_cmp flat_timing"

measure::run {
  set top_netlist [measure::readable [measure::env FLAT_TOP]]
  set partition_netlist [measure::readable [measure::env FLAT_PARTITION]]
  set mode [measure::env SIGNOFF_MODE full]

  # LIBERTY
  # Standard cells and SRAMs of the session's corner, without the
  # partition's views, since the partition enters as its netlist. One corner
  # per session keeps the flat design within memory: setup is judged at
  # slow, hold at fast.
  set corner [measure::env MEASURE_CORNER slow]
  if {$corner ni {slow fast}} {
    measure::fail "MEASURE_CORNER must be slow or fast, not $corner"
  }
  define_corners $corner
  foreach file [measure::corner_libs hearne_cmp $corner */cmp_partition_*.lib] {
    read_liberty -corner $corner $file
  }
  measure::note "the SRAM macros have a typical view only, which stands in at the $corner corner"

  # NETLISTS
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design hearne_cmp
  set partitions [get_cells -filter "ref_name == cmp_partition" *]
  if {[llength $partitions] != 8} {
    measure::fail "the top holds [llength $partitions] cmp_partition instances, not 8"
  }
  puts "netlists: $top_netlist, $partition_netlist ([llength $partitions] partitions)"

  # PARASITICS
  # The top's SPEF, and the partition's for every copy.
  set top_spef [measure::env FLAT_SPEF_TOP none]
  set partition_spef [measure::env FLAT_SPEF_PARTITION none]
  set extracted [expr {$top_spef ne "none" && $partition_spef ne "none"}]
  if {$extracted} {
    read_spef -corner $corner [measure::readable $top_spef]
    foreach inst $partitions {
      read_spef -corner $corner -path [get_full_name $inst] [measure::readable $partition_spef]
    }
    puts "parasitics: $top_spef, $partition_spef"
  } else {
    measure::note "no SPEF for both levels, so wires count as zero and the result cannot pass"
  }

  # CONSTRAINTS
  # The top's SDC in the mode, with every clock propagated through the
  # partitions' trees.
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc [measure::readable [measure::env MEASURE_SDC [file join $measure::root constraints hearne_cmp.sdc]]]
  set_propagated_clock [all_clocks]
  puts "constraints: mode $mode"

  # WHOLE DESIGN
  # Setup at the slow corner, hold at the fast one.
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if {$worst > 1e6} {
    measure::fail "mode $mode has no timed path"
  }
  report_checks -path_delay $side -group_path_count 10 -format end

  # ACROSS THE PARTITION BOUNDARY
  # Paths through the metadata, fill and free-list pins of every partition.
  set pins {}
  foreach inst $partitions {
    foreach pattern $boundary_ports {
      lappend pins {*}[get_pins -quiet [get_full_name $inst]/$pattern]
    }
  }
  if {![llength $pins]} {
    measure::fail "no meta_, mfill_ or free_ pin on the partitions"
  }
  set boundary [worst_through $pins $side $corner]
  if {$boundary eq ""} {
    measure::fail "no timed path through the partitions' meta_, mfill_ and free_ pins (mode $mode)"
  }
  puts "across the boundary ([llength $pins] pins):"
  report_checks -through $pins -path_delay $side -group_path_count 10 -format end
  report_checks -through $pins -path_delay $side

  # VERDICT
  set detail [format "worst %s %.1f ps, across the boundary %.1f ps (%s corner, mode %s)" $check $worst $boundary $corner $mode]
  if {!$extracted} {
    measure::finish 0 "$detail, without SPEF"
  }
  measure::finish [expr {$worst >= 0}] $detail
}
