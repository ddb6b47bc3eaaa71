# SESSION
read_db $::env(POWER_ODB)
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}

set ::SIGNOFF_MODE full
if {[string index [file tail $::env(POWER_ODB)] 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed database is extracted with the kit's rules. Before routing the
# wires are estimated from placement.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  puts "power: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# WINDOWS
# Each scope has its own pin activity file, and every file covers the same
# pins of this netlist, so a later read replaces all of an earlier one.
set output $::env(POWER_OUT)
foreach window $::env(POWER_WINDOWS) {
  foreach scope $::env(POWER_SCOPES) {
    set name "[lindex [split $scope /] end].$window"
    read_saif -scope $scope $::env(POWER_SAIF_DIR)/$name.saif
    report_activity_annotation > $output/$name.annotation
    report_power -format json -digits 6 > $output/$name.json
    report_power -digits 4 > $output/$name.txt
  }
}
