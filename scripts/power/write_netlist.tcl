# Taps and fill carry no logic, and the cell models have no module for them.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: leaving out [llength $physical] physical-only masters"

# The flow names some buffers after the net that they drive. Verilator
# rejects an instance and a net of one name, so such instances are renamed
# in this copy, and the list of renames maps the activity back.
set renamed 0
set renames [open $::env(POWER_NETLIST).renames w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name "${name}_cell"
    while {[$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $inst rename $new_name
    puts $renames "$name $new_name"
    incr renamed
  }
}
close $renames
puts "netlist: renamed $renamed instances that shared a net's name"

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
