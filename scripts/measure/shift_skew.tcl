source [file join [file dirname [info script]] common.tcl]

# SHIFT-MODE ARRIVALS BY DOMAIN
# In shift scan_clk reaches every register of the partition through the scan
# mux of its domain. The registers of each domain are found in the database
# from that mux's output, through buffers, inverters and the root gate, and
# their mean arrival is compared with the hclk registers' at MEASURE_CORNER.
# The scan-chain links between domains (the lockup latches) and the shift
# hold are reported with it.
set domains {
  hclk    u_clock_ctrl.u_hclk_scan_mux.u_mux
  channel u_clock_ctrl.u_ch_scan_mux.u_mux
  ring    u_clock_ctrl.u_ring_scan_mux.u_mux
}

proc domain_clock_pins {mux_name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    measure::fail "no scan mux $mux_name"
  }
  set nets [list [[$mux findITerm Y] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return $pins
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Worst slack of one kind over the paths found, in ps, or "--".
proc worst_found {ends} {
  if {![llength $ends]} {
    return --
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

measure::run {
  lassign [measure::open_db shift_skew] level stage
  if {$level ne "cmp_partition"} {
    measure::fail "the shift balance is a partition measurement, not $level"
  }
  set limit [measure::limit MEASURE_SHIFT_SKEW_PS 30]
  set corner [measure::read_corner $level]
  set parasitics [measure::parasitics $corner]
  set mode [measure::read_constraints $level $stage]
  if {$mode ne "shift"} {
    measure::fail "SIGNOFF_MODE must be shift, not $mode"
  }
  if {$stage < 4} {
    measure::fail "the database has no clock tree yet"
  }

  # ARRIVALS
  sta::worst_slack_cmd max
  set means {}
  puts [format "%-8s %6s %9s %9s %9s %9s  (ps, scan_clk, late, rising)" domain flops mean median earliest latest]
  foreach {domain mux} $domains {
    set times {}
    foreach pin [domain_clock_pins $mux] {
      if {[lindex [measure::sink_kind $pin] 0] ne "flop"} continue
      set arrivals [measure::arrivals $pin rise]
      if {![dict exists $arrivals scan_clk $corner]} {
        measure::fail "scan_clk does not reach [get_full_name $pin] at the $corner corner"
      }
      lappend times [lindex [dict get $arrivals scan_clk $corner] 1]
    }
    if {![llength $times]} {
      measure::fail "no flop behind $mux"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $domain $mean
    puts [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" $domain [llength $times] $mean [median $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # LOCKUP LINKS
  # A latch takes the bit from the last flop of a segment and passes it on to
  # the first flop of the next domain, or to scan_out.
  set latches [get_cells -quiet scan_lockup_*]
  if {![llength $latches]} {
    measure::fail "no lockup latch"
  }
  puts [format "%-20s %10s %10s %10s %10s  %s" latch "in hold" "in setup" "out hold" "out setup" "next"]
  set link_hold ""
  foreach latch [lsort -dictionary [lmap cell $latches {get_full_name $cell}]] {
    set into [get_pins $latch/D]
    set out [get_pins $latch/Q]
    set next [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {get_full_name $pin}]
    set next [concat $next [lmap port [get_ports -quiet -of_objects [get_nets -of_objects $out]] {get_full_name $port}]]
    set figures {}
    foreach {pins kind} [list "-to $into" min "-to $into" max "-through $out" min "-through $out" max] {
      set found [worst_found [find_timing_paths {*}$pins -path_delay $kind -group_path_count 1]]
      lappend figures $found
      if {$kind eq "min" && $found ne "--" && ($link_hold eq "" || $found < $link_hold)} {
        set link_hold $found
      }
    }
    puts [format "%-20s %10s %10s %10s %10s  %s" $latch {*}$figures [join $next {, }]]
  }

  # SHIFT HOLD
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set count [sta::endpoint_violation_count min]
  puts [format "shift hold: worst %.1f ps, total %.1f ps, %d endpoints" $worst $total $count]
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  foreach end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
    # the path's first pin off the clock network: a register output or a port
    set start ""
    foreach pin [lreverse [[$end path] pins]] {
      if {![sta::is_clock $pin]} {
        set start [get_full_name $pin]
        break
      }
    }
    puts [format "  %8.1f ps  %s -> %s" [expr {[$end slack] * 1e12}] $start [get_full_name [$end pin]]]
  }

  # VERDICT
  # At the slow corner each domain's mean must lie within the limit of the
  # hclk registers' mean. At the fast corner a domain may stay early, but it
  # must not pass the hclk registers by more than the limit.
  set hclk [dict get $means hclk]
  set misses {}
  set text {}
  foreach domain {channel ring} {
    set gap [expr {$hclk - [dict get $means $domain]}]
    lappend text [format "%s %.1f ps before hclk" $domain $gap]
    if {($corner eq "slow" && abs($gap) > $limit) || ($corner eq "fast" && $gap < -$limit)} {
      lappend misses [format "%s %.1f ps" $domain $gap]
    }
  }
  set detail [format "%s corner, %s parasitics: %s; lockup links' hold %s ps; shift hold %.1f ps (%d endpoints)" \
    $corner $parasitics [join $text {, }] $link_hold $worst $count]
  if {$corner eq "fast"} {
    append detail "; at the fast corner only a domain later than hclk fails"
  }
  if {[llength $misses]} {
    measure::finish 0 "[join $misses {, }] against $limit ps; $detail"
  }
  measure::finish 1 $detail
}
