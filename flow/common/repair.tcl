# CONSTRAINTS WITH THE TREE
# Port budgets count from the tree's mean arrival, and the mux clocks exist
# only once the tree is built, so the SDC is read again. That makes the
# clocks ideal, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# SLVT is allowed from here on only.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
if {[info exists ::env(TREE_REPAIR_HOLD)] && !$::env(TREE_REPAIR_HOLD)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
