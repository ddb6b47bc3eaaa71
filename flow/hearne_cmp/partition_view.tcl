# PARTITION VIEW FOR THE TOP
# The global router halves the capacity of a layer with wide vias over every
# gcell where a macro obstructs the layer below. The partition's abstract
# obstructs M5, so M6, the one horizontal layer the top has over a
# partition, kept 3 of its 9 tracks a gcell there after the layer adjustment
# and overflowed over u_part3 (runs: Top, global-route overflow over
# u_part3). Over a partition the top's wires change layer only between M6
# and M7, as they do in the channels, where M6 keeps its tracks. The top
# therefore reads the abstract without its M5 obstruction, and route.tcl
# closes M5 over the partitions with routing obstructions, which the router
# does not treat as a macro's.
set source $::env(PARTITION_LEF)
set target $::env(VIEW_LEF)
set dropped_layer M5

set input [open $source r]
set lines [split [read $input] \n]
close $input

set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $keyword eq "END"} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && $keyword eq "LAYER"} {
    set dropping [expr {[lindex $words 1] eq $dropped_layer}]
  }
  if {$dropping} {
    if {$keyword in {RECT POLYGON}} {
      incr dropped
    }
    continue
  }
  lappend kept $line
}

# An abstract without an M5 obstruction means the partition's views have
# changed, and this view would then hide nothing.
if {$dropped == 0} {
  error "partition_view: $source has no $dropped_layer obstruction"
}

set output [open $target w]
puts -nonewline $output [join $kept \n]
close $output
puts "partition_view: $dropped $dropped_layer obstruction shapes left out of $target"
