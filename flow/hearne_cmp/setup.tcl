# BLOCK ROW
set side_strip   10.08
set channel      10.08
set column_width 100.224
set edge_strip   3.024
set column_gap   11.1    ;# pin channels between data SRAM pairs in the column
set tag_gap      2.0     ;# between tag SRAMs in a stack
# Between the data SRAM tiers and the middle band. At 10.08 um these two gaps
# held 14.2% of the column's cell area and 35.0% of top t10's router markers,
# since the SRAMs' M4 pin wires turn along them (runs: Top, router violations
# in the centre column (t10)). The column's ends hold almost no cells, so the
# tiers move out without a wider column.
set tier_channel 15.12

# Mirrored copies move by half an M5 pitch, so that their M5 pins land on
# the top's M5 tracks. Their M3 pins are then 6 nm off the M3 tracks.
set mirror_shift 0.024

# Lower left corner and orientation of every partition, from u_part0 in the
# west to u_part7 in the east, and of the centre column.
proc block_row {} {
  upvar side_strip side_strip channel channel column_width column_width \
    edge_strip edge_strip mirror_shift mirror_shift
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster cmp_partition]
  set width [expr {[$master getWidth] / double($dbu)}]
  set row {}
  set x $side_strip
  for {set index 0} {$index < 8} {incr index} {
    if {$index == 4} {
      dict set row column [list $x $edge_strip R0]
      set x [expr {$x + $column_width + $channel}]
    }
    if {$index < 4} {
      dict set row u_part$index [list $x $edge_strip R0]
    } else {
      dict set row u_part$index [list [expr {$x + $mirror_shift}] $edge_strip MY]
    }
    set x [expr {$x + $width + $channel}]
  }
  return $row
}
