# RESULT LINES
# Every script ends in one line "PASS <key>: ..." or "FAIL <key>: ...". An
# error anywhere, a missing input or an empty measurement is a FAIL.
namespace eval measure {
  variable key "measure"
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable notes {}
}

proc measure::fail {detail} {
  variable key
  puts "FAIL $key: $detail"
  exit 1
}

proc measure::finish {ok detail} {
  variable key
  variable notes
  foreach note $notes {
    puts "note: $note"
  }
  if {$ok} {
    puts "PASS $key: $detail"
    exit 0
  }
  puts "FAIL $key: $detail"
  exit 1
}

proc measure::note {text} {
  variable notes
  lappend notes $text
}

proc measure::run {body} {
  if {[catch {uplevel #0 $body} error]} {
    measure::fail "stopped: $error"
  }
}

proc measure::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    measure::fail "$name is not set"
  }
  return $default
}

# A limit, from the environment when given there.
proc measure::limit {name default {unit ps}} {
  set value [measure::env $name $default]
  if {![string is double -strict $value]} {
    measure::fail "$name must be a number ($unit), not '$value'"
  }
  return $value
}

proc measure::readable {path} {
  if {![file readable $path]} {
    measure::fail "cannot read $path"
  }
  return $path
}

# DATABASE
# The level comes from the block's name, the stage from the file name as ORFS
# numbers its results (4 and later have a clock tree).
proc measure::open_db {name} {
  variable key
  set key $name
  set path [measure::readable [measure::env MEASURE_DB]]
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    measure::fail "$path holds no block"
  }
  set level [$block getName]
  if {$level ni {cmp_partition hearne_cmp}} {
    measure::fail "$path holds $level, not cmp_partition or hearne_cmp"
  }
  set stage [measure::env MEASURE_STAGE [string index [file tail $path] 0]]
  if {![string is integer -strict $stage]} {
    measure::fail "MEASURE_STAGE is not set and [file tail $path] carries no stage number"
  }
  set key "$level $name"
  puts "database: $path ($level, stage $stage)"
  return [list $level $stage]
}

# LIBERTY
# The flow's own lists for the level, printed by ORFS from the level's
# config.mk. MEASURE_SLOW_LIBS and MEASURE_FAST_LIBS replace them, and
# MEASURE_PARTITION names the folder of the partition's views for the top.
proc measure::flow_variable {level name} {
  variable root
  set command [list make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file join $root flow $level config.mk] print-$name]
  if {[info exists ::env(MEASURE_PARTITION)]} {
    lappend command PARTITION_RESULTS=$::env(MEASURE_PARTITION)
  }
  if {[catch {exec {*}$command 2>@1} output]} {
    measure::fail "cannot print $name from the flow: $output"
  }
  foreach line [split $output "\n"] {
    if {[regexp "^$name: (.*)$" $line -> value]} {
      return [string trim $value]
    }
  }
  measure::fail "no $name in the flow's output"
}

proc measure::corner_libs {level corner {skip ""}} {
  set name [string toupper $corner]_LIB_FILES
  set override MEASURE_[string toupper $corner]_LIBS
  if {[info exists ::env($override)] && $::env($override) ne ""} {
    set files $::env($override)
  } else {
    set files [measure::flow_variable $level $name]
  }
  if {$skip ne ""} {
    set files [lsearch -all -inline -not -glob $files $skip]
  }
  if {![llength $files]} {
    measure::fail "the $corner corner has no Liberty"
  }
  foreach file $files {
    measure::readable $file
  }
  return $files
}

# One corner per session. With both loaded, OpenSTA gives a generated
# clock the same source latency at both corners, and the channel clock
# behind its mux is a generated clock.
proc measure::read_corner {level} {
  set corner [measure::env MEASURE_CORNER slow]
  if {$corner ni {slow fast}} {
    measure::fail "MEASURE_CORNER must be slow or fast, not $corner"
  }
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners $corner
  foreach file [measure::corner_libs $level $corner] {
    read_liberty -corner $corner $file
  }
  if {$level eq "hearne_cmp"} {
    measure::note "the SRAM macros have a typical view only, which stands in at the $corner corner"
  }
  return $corner
}

# PARASITICS
# SPEF of the session's corner when given (MEASURE_SPEF), else the placement
# estimate with the platform's layer values.
proc measure::parasitics {corner} {
  set spef [measure::env MEASURE_SPEF none]
  if {$spef ne "none"} {
    read_spef -corner $corner [measure::readable $spef]
    puts "parasitics: $spef"
    return spef
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  measure::note "parasitics estimated from placement, not extracted"
  return estimate
}

# CONSTRAINTS
# The level's own SDC in the mode SIGNOFF_MODE, as sign-off reads it, with
# every clock propagated.
proc measure::read_constraints {level stage} {
  variable root
  set mode [measure::env SIGNOFF_MODE full]
  set sdc [measure::readable [measure::env MEASURE_SDC [file join $root constraints $level.sdc]]]
  set ::SIGNOFF_MODE $mode
  if {$stage >= 4} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$stage < 4} {
    measure::note "no clock tree yet: the clocks are propagated over their unbuffered nets, so the figures show the placement only"
  }
  puts "constraints: $sdc, mode $mode"
  return $mode
}

# CLOCK ARRIVALS
# The edge of a register's clock pin that launches data, from its clock-to-Q
# arc. Clock gates and other cells whose output is a clock, and latches, give
# an empty kind so that callers can count and leave them out.
proc measure::sink_kind {pin} {
  set vertex [lindex [$pin vertices] 0]
  set kind ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set kind gate
      break
    }
    if {$role eq "combinational"} continue
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    set kind [expr {$role eq "Latch En to Q" ? "latch" : "flop $from"}]
  }
  $edges finish
  return $kind
}

# {clock {scene {early late}}} in ps for one edge at a pin, counted from the
# clock's own edge at its source.
proc measure::arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {[dict exists $found $clock $scene]} {
        set pair [dict get $found $clock $scene]
      } else {
        set pair [list "" ""]
      }
      set old [lindex $pair $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        lset pair $index $time
      }
      dict set found $clock $scene $pair
    }
    $paths finish
  }
  return $found
}

# Clock pins of the registers and macros, each with its kind, for the
# instances whose master is not in skip. Returns {pin kind} pairs and counts
# the rest by kind in the array named by counts.
proc measure::clock_sinks {skip counts_name} {
  upvar $counts_name counts
  array set counts {flop 0 macro 0 latch 0 gate 0 none 0 skipped 0}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[lsearch -exact $skip $master] >= 0} {
      incr counts(skipped)
      continue
    }
    set kind [measure::sink_kind $pin]
    if {$kind eq ""} {
      incr counts(none)
      continue
    }
    set group [lindex $kind 0]
    if {$group eq "flop" && [string match fakeram* $master]} {
      set group macro
      set kind [list macro [lindex $kind 1]]
    }
    incr counts($group)
    if {$group in {flop macro}} {
      lappend sinks [list $pin [lindex $kind 1]]
    }
  }
  return $sinks
}

# {clock {scene {pin {early late}}}} over the sinks.
proc measure::sink_arrivals {sinks} {
  sta::worst_slack_cmd max
  set table {}
  foreach sink $sinks {
    lassign $sink pin edge
    set name [get_full_name $pin]
    dict for {clock scenes} [measure::arrivals $pin $edge] {
      dict for {scene pair} $scenes {
        dict set table $clock $scene $name $pair
      }
    }
  }
  return $table
}

proc measure::ps {value} {
  return [format %.1f $value]
}

# PARTITION VIEWS
# The clock tree latency inside the partition, {min max} in ps for a rising
# edge at a clock pin, from the min_ and max_clock_tree_path arcs of the
# partition's view for one corner.
proc measure::view_file {level corner} {
  foreach file [measure::corner_libs $level $corner] {
    if {[string match cmp_partition_*.lib [file tail $file]]} {
      return $file
    }
  }
  measure::fail "no partition view among the $corner Liberty files"
}

proc measure::tree_latency {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    measure::fail "$file does not count time in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    measure::fail "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start $end]
  set latency {}
  foreach side {min max} {
    set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $block -> value]} {
      measure::fail "$file has no ${side}_clock_tree_path on $pin"
    }
    lappend latency $value
  }
  return $latency
}

# {instance {{early late} {min max}}} in ps: arrival of a clock at the pin of
# every partition, and the partition's own tree from its view.
proc measure::partition_arrivals {level corner clock pin} {
  set inside [measure::tree_latency [measure::view_file $level $corner] $pin]
  puts "partition view, $corner: $pin tree latency [join $inside ..] ps"
  sta::worst_slack_cmd max
  set found {}
  foreach inst [get_cells -filter "ref_name == cmp_partition" *] {
    set name [get_full_name $inst]
    set arrivals [measure::arrivals [get_pins $name/$pin] rise]
    if {![dict exists $arrivals $clock $corner]} {
      measure::fail "$clock does not reach $name/$pin"
    }
    dict set found $name [list [dict get $arrivals $clock $corner] $inside]
  }
  if {![dict size $found]} {
    measure::fail "no cmp_partition instance in the design"
  }
  return $found
}
