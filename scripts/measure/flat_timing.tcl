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
  # Standard cells and SRAMs of both corners, without the partition's views,
  # since the partition enters as its netlist. No generated clock is defined
  # at the top, so both corners share one session: setup is read at slow,
  # hold at fast.
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [measure::corner_libs hearne_cmp $corner */cmp_partition_*.lib] {
      read_liberty -corner $corner $file
    }
  }
  measure::note "the SRAM macros have a typical view only, which stands in at both corners"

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
  # The top's SPEF, and the partition's for every copy, per corner.
  set extracted 1
  foreach corner {slow fast} {
    set upper [string toupper $corner]
    set top_spef [measure::env FLAT_SPEF_TOP_$upper none]
    set partition_spef [measure::env FLAT_SPEF_PARTITION_$upper none]
    if {$top_spef eq "none" || $partition_spef eq "none"} {
      set extracted 0
      continue
    }
    read_spef -corner $corner [measure::readable $top_spef]
    foreach inst $partitions {
      read_spef -corner $corner -path [get_full_name $inst] [measure::readable $partition_spef]
    }
    puts "parasitics, $corner: $top_spef, $partition_spef"
  }
  if {!$extracted} {
    measure::note "no SPEF for both levels at both corners, so wires count as zero and the result cannot pass"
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
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  if {$setup > 1e6 || $hold > 1e6} {
    measure::fail "mode $mode has no timed path"
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end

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
  set boundary_setup [worst_through $pins max slow]
  set boundary_hold [worst_through $pins min fast]
  if {$boundary_setup eq "" || $boundary_hold eq ""} {
    measure::fail "no timed path through the partitions' meta_, mfill_ and free_ pins (mode $mode)"
  }
  puts "across the boundary ([llength $pins] pins):"
  report_checks -through $pins -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -through $pins -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -through $pins -path_delay min -scenes fast

  # VERDICT
  puts [format "%-22s %10s %10s" "mode $mode" "setup slow" "hold fast"]
  puts [format "%-22s %10.1f %10.1f" "whole design" $setup $hold]
  puts [format "%-22s %10.1f %10.1f" "across the boundary" $boundary_setup $boundary_hold]
  set detail [format "setup %.1f ps at slow, hold %.1f ps at fast, across the boundary %.1f and %.1f ps (mode %s)" \
    $setup $hold $boundary_setup $boundary_hold $mode]
  if {!$extracted} {
    measure::finish 0 "$detail, without SPEF"
  }
  measure::finish [expr {$setup >= 0 && $hold >= 0}] $detail
}
