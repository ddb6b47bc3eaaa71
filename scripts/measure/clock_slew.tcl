source [file join [file dirname [info script]] common.tcl]

# CLOCK-PATH LIMITS
# Every set_max_transition -clock_path that the SDC gives is kept, with its
# value and clocks, before it is passed on to the timer.
set clock_path_limits {}
rename ::set_max_transition ::measure::timer_max_transition
proc ::set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    if {[llength $words] != 2} {
      error "set_max_transition -clock_path: expected a value and clocks, got $args"
    }
    lassign $words value clocks
    set names {}
    foreach clock [get_clocks $clocks] {
      lappend names [get_name $clock]
    }
    lappend clock_path_limits [list $value $names]
  }
  uplevel 1 [list ::measure::timer_max_transition {*}$args]
}

# Clocks whose paths reach a pin, from the tags of its late arrivals.
proc pin_clocks {vertex} {
  set clocks {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock } [$path tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return $clocks
}

measure::run {
  lassign [measure::open_db clock_slew] level stage
  set corner [measure::read_corner $level]
  measure::parasitics $corner
  set mode [measure::read_constraints $level $stage]

  # LIMIT PER CLOCK
  # The tightest limit that names the clock binds. MEASURE_SLEW_PS, where
  # given, replaces every limit of the SDC.
  set limits {}
  foreach entry $clock_path_limits {
    lassign $entry value clocks
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
  if {[info exists ::env(MEASURE_SLEW_PS)] && $::env(MEASURE_SLEW_PS) ne ""} {
    set override [measure::limit MEASURE_SLEW_PS 0]
    set limits {}
    foreach clock [all_clocks] {
      dict set limits [get_name $clock] $override
    }
    measure::note "every clock held to $override ps from MEASURE_SLEW_PS"
  }
  dict for {clock value} $limits {
    puts "limit: $clock $value ps"
  }

  # CLOCK NETWORK
  # Every pin that the timer counts into a clock network: buffer and
  # inverter pins, gates, muxes and the clock pins of registers and macros.
  sta::worst_slack_cmd max
  set scene [sta::find_scene $corner]
  set worst {}
  set over {}
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr count
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 1])}]
    }
    set clocks [pin_clocks $vertex]
    set direction [get_property $pin direction]
    set group [expr {$direction eq "output" ? "driver" : ([get_property $pin is_register_clock] ? "register clock" : "cell input")}]
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew [get_full_name $pin] $clocks]
    }
    set limit ""
    foreach clock $clocks {
      if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
        set limit [dict get $limits $clock]
      }
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $slew $limit [get_full_name $pin] $clocks]
    }
  }
  if {$count == 0} {
    measure::fail "no pin on a clock network (mode $mode)"
  }

  # REPORT
  puts "clock network: $count pins at the $corner corner"
  puts [format "%-15s %9s  %s" "pins" "worst (ps)" "pin, clocks"]
  foreach group {driver "cell input" "register clock"} {
    if {![dict exists $worst $group]} continue
    lassign [dict get $worst $group] slew pin clocks
    puts [format "%-15s %9.1f  %s (%s)" $group $slew $pin [join $clocks {, }]]
  }
  set over [lsort -real -decreasing -index 0 $over]
  foreach entry [lrange $over 0 19] {
    lassign $entry slew limit pin clocks
    puts [format "over: %-60s %7.1f ps, limit %s ps (%s)" $pin $slew $limit [join $clocks {, }]]
  }

  # VERDICT
  set sdc_name [file tail [measure::env MEASURE_SDC $level.sdc]]
  if {![dict size $limits]} {
    measure::finish 0 "no clock-path transition limit is defined: $sdc_name sets no set_max_transition -clock_path in mode $mode"
  }
  set unlimited {}
  foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
      lappend unlimited [get_name $clock]
    }
  }
  if {[llength $unlimited]} {
    measure::note "no clock-path limit for [join $unlimited {, }]"
  }
  set top [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
  set detail [format "worst clock-pin slew %.1f ps at %s (%s corner, mode %s)" [lindex $top 0] [lindex $top 1] $corner $mode]
  if {[llength $over]} {
    measure::finish 0 "[llength $over] pins over their limit, $detail"
  }
  measure::finish 1 "$detail, every pin within its limit"
}
