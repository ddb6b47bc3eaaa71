# ARRAYS AS FLIP-FLOPS
# The arrays are mapped to flip-flops here, one word at a time, ahead of
# synth. Its memory pass joins the words of an array whose ports always reach
# several of them at once (write_merge.data became two words of 2,048 bits),
# which renames every flip-flop of the array, and the sign-off rtl check then
# finds no partner for them, since it maps each array word by word. The steps
# up to the memory pass are synth's own coarse steps. Without them the memory
# pass spends most of an hour on write_merge's 2,048 byte-wide write ports.
# The design is not flattened here, so the names that synth gives the
# flip-flops of the other registers stay as before.
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt

# The memory pass less three steps. opt_mem would drop a constant bit
# column and number the others down (entry_start[0][0] then held RTL bit 1),
# memory_dff would fold a read register into the array, and opt_mem_widen
# would join words.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
opt_clean
memory_share -nowiden
opt_clean
memory_collect
memory_map
select -assert-none t:\$mem_v2 t:\$memrd_v2 t:\$memwr_v2 t:\$meminit_v2
