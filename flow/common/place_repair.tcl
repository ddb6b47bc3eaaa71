# SETUP REPAIR AFTER PLACEMENT
# Placement is driven by wire length, and the design repair before this
# fixes only slew, capacitance and fanout, so paths leave placement as
# synthesis sized them. Setup is repaired here on ideal clocks and placement
# parasitics, with SLVT allowed as in every timing repair. Hold waits for
# the tree.
estimate_parasitics -placement
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
