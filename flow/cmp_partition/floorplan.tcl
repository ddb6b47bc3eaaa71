source [file join [file dirname [info script]] .. common sdc.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# SCAN FLOPS
# Reset synchronizers and the flops of the glitch-free mux sit ahead of the
# scan mux, so they stay plain flops outside the chains.
swap_scan_flops scan_en {*rst_sync.* *reset_sync.* *u_clock_mux.*}

# SCAN ENABLE TREE
# scan_en reaches every scan flop, over 30,000 of them. Left as one net, it
# held the timing-driven placer's repair for over 20 minutes.
set block [ord::get_db_block]
buffer_tree [[$block findBTerm scan_en] getNet] 24 BUFx4_ASAP7_75t_L

# HOST CORNER
# Run m8's global route overflowed by 4,290 edges in the north-west corner,
# where the host request pins enter and the host port and the hold buffers
# of its inputs filled 80% of the cell area after the tree step. A partial
# blockage leaves 70% of the corner's sites to the global placer, so that
# the host port spreads south and east before the hold buffers come in.
# detail_place.tcl removes it ahead of legalization.
# The pin rows are centred, so both corners are placed from the middle.
set dbu [$block getDefUnits]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set middle [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
create_blockage -region [list 0.756 [expr {$core_top - 34.52}] [expr {$middle + 3.1}] $core_top] -max_density 70

# READ DATA CORNER
# Run s13's detailed route left 2,629 of its 3,077 violations in one patch at
# x = 100 to 113 um on the south edge, at the east end of the chan_rd_data
# pins, where the read FIFO, the scan enable tree and the inputs' hold delay
# lines meet. The same partial blockage spreads the read side before the tree
# step brings the delay lines in.
create_blockage -region [list [expr {$middle + 15.1}] 0.54 [expr {$middle + 47.1}] 24.0] -max_density 60
