# The partition's SDC with a clock-path transition limit of 60 ps on every
# clock, the figure that sign-off holds clock pins to at the typical corner.
# clock_slew.tcl must read the limit from here and fail on the pins of the
# unrouted tree that exceed it.
source [file join [file dirname [info script]] .. .. .. constraints cmp_partition.sdc]
set_max_transition -clock_path 60 [all_clocks]
