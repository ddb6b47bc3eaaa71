# DATABASE
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin and no simulation model, so
# they are dropped from this session's copy before the netlist is written.
set dropped 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan_netlist: [$block getName], $dropped cells without a signal pin left out"

# NAME CLASHES
# The scan enable tree names each buffer after the net it drives, which
# Verilog does not allow in one module, so such cells are renamed here.
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $net_names $name]} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "scan_netlist: $renamed cells renamed that carried a net's name"

write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: [llength [$block getInsts]] instances written to $::env(SCAN_NETLIST)"
