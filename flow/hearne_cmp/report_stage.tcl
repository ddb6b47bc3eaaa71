source [file join [file dirname [info script]] .. common open_mode.tcl]

# PARASITICS
# Routed stages are extracted, earlier ones estimated from placement.
set stage $::env(REPORT_STAGE)
if {[string index $stage 0] >= 5 && ![string match 5_1* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}
set mode $::env(SIGNOFF_MODE)

# SLACK
foreach {corner check} {slow max fast max slow min fast min} {
  set scene [sta::find_scene $corner]
  set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
  if {$slack > 1e6} {
    puts "ERROR: mode $mode has no timed $check path at $corner"
    exit 1
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "stage %s mode %s %s %s: WNS %.1f ps, TNS %.1f ps (%s)" \
    $stage $mode $corner $kind $slack $total $parasitics]
}

# INTERNAL LATENCY OF THE PARTITION
# The view gives the partition's own clock tree as a minimum and maximum
# clock tree path on each clock pin, per corner.
proc view_latency {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib_file"
  }
  set body [string range $text $start [expr {$start + 1200}]]
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"" \
        $body -> value]} {
      error "no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    lappend result $value
  }
  return $result
}

# CLOCK TREE
# Arrival of the rising edge at every sink of each top clock, late at the
# slow corner and early at the fast one, as a session with both corners
# gives them. Partition flops are their pin's arrival plus the view's mean
# internal latency.
proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "min %.1f mean %.1f max %.1f spread %.1f (%d)" $low $mean $high [expr {$high - $low}] [llength $values]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set functional [expr {$mode ne "shift"}]
set host_clock [expr {$functional ? "hclk" : "scan_clk"}]
foreach {corner lib_variable property} {slow SLOW_BLOCK_LIBS arrival_max_rise fast FAST_BLOCK_LIBS arrival_min_rise} {
  set lib_file [lindex $::env($lib_variable) 0]
  lassign [view_latency $lib_file hclk] inner_min inner_max
  set pins {}
  set flops {}
  set flops_late {}
  foreach pin [get_pins u_part*/hclk] {
    set arrival [get_property $pin $property]
    lappend pins $arrival
    lappend flops [expr {$arrival + ($inner_min + $inner_max) / 2.0}]
    lappend flops_late [expr {$arrival + $inner_max}]
  }
  set registers {}
  foreach pin [all_registers -clock $host_clock -clock_pins] {
    if {[string match u_part?/* [get_full_name $pin]]} continue
    lappend registers [get_property $pin $property]
  }
  set srams {}
  foreach pin [get_pins -quiet u_*.u_*sram.u_macro/clk] {
    lappend srams [get_property $pin $property]
  }
  puts "tree $mode $corner $host_clock partition pins: [summary $pins]"
  puts "tree $mode $corner $host_clock partition flops: [summary $flops], internal $inner_min to $inner_max"
  puts [format "tree %s %s %s insertion to the latest partition flop: %.1f" $mode $corner $host_clock \
    [tcl::mathfunc::max {*}$flops_late]]
  puts "tree $mode $corner $host_clock top registers: [summary $registers]"
  puts "tree $mode $corner $host_clock SRAMs: [summary $srams]"
  puts [format "tree %s %s %s top registers less partition flops, mean: %.1f" $mode $corner $host_clock \
    [expr {[mean $registers] - [mean $flops]}]]
}

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1

# SIZE
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "stage %s mode %s: %d core cells, %.1f%% SLVT" $stage $mode $cells [expr {100.0 * $slvt / max($cells, 1)}]]
