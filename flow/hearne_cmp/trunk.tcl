# CLOCK STAGES BY HAND

# Puts a buffer behind driver_net, moves the given loads onto its output
# (named after the buffer, with _net) and places it at x, y (um) for the
# legalizer to settle.
proc insert_stage {master_name name driver_net loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "trunk: no cell $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  # A net may not share its cell's name in the written Verilog, which
  # Yosys then refuses (sign-off's power check on the top of run tree).
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Adds count delay stages in front of a load pin, beside the cell that
# drives it now.
proc pad_pin {iterm count master_name prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$::pad_count
    incr ::pad_count
    insert_stage $master_name $name [$iterm getNet] [list $iterm] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}
set ::pad_count 0

# Late arrival of the rising clock edge at a pin, in ps, at the slow corner.
proc late_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "trunk: no clock arrival at $pin_name"
  }
  return $arrival
}

# Early arrival of the rising clock edge at a pin, in ps, at the fast corner.
proc early_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "trunk: no clock arrival at $pin_name"
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# TOP REGISTERS AGAINST THE PARTITION FLOPS

# Clock pins of the top's own hclk registers and SRAMs.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock hclk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_part?/* $name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Mean arrival at the top registers less that at the partitions' flops, in
# ps: {fast slow}, early at the fast corner and late at the slow one. A
# partition flop is its pin's arrival plus the view's mean clock tree path
# of that corner.
proc register_gaps {register_pins fast_view slow_view} {
  set partition_pins [lmap pin [get_pins u_part*/hclk] {get_full_name $pin}]
  set fast [expr {[mean [lmap pin $register_pins {early_arrival $pin}]] \
    - [mean [lmap pin $partition_pins {early_arrival $pin}]] - [mean $fast_view]}]
  set slow [expr {[mean [lmap pin $register_pins {late_arrival $pin}]] \
    - [mean [lmap pin $partition_pins {late_arrival $pin}]] - [mean $slow_view]}]
  return [list $fast $slow]
}

# Delay stages in front of the hclk scan mux, nearest the mux first.
proc balance_stages {mux_input} {
  set stages {}
  set net [$mux_input getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match hclk_ro*_pad_* [$inst getName]]} break
    lappend stages $inst
    set net [[$inst findITerm A] getNet]
  }
  return $stages
}

# Mean delay of one of those stages: {fast slow}.
proc stage_delays {mux_input stages} {
  set mux [[$mux_input getInst] getName]/[[$mux_input getMTerm] getName]
  set start [[lindex $stages end] getName]/A
  set count [llength $stages]
  return [list [expr {([early_arrival $mux] - [early_arrival $start]) / $count}] \
    [expr {([late_arrival $mux] - [late_arrival $start]) / $count}]]
}

# The partition's own clock tree as its view gives it: minimum and maximum
# clock tree path on a clock pin, in ps.
proc view_latency {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "trunk: no pin $pin in $lib_file"
  }
  set body [string range $text $start [expr {$start + 1200}]]
  set result {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\""
    if {![regexp $pattern $body -> value]} {
      error "trunk: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    lappend result $value
  }
  return $result
}
