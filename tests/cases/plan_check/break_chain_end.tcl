# Hangs the scan input of scan_end_3 on a second buffer behind the last flop
# of chain 8 of a placed top, so that chain 8 forks into two buffer trees that
# both reach a scan input. check_plan must fail on the chains and on nothing
# else.
read_db $::env(PLAN_DB)
set block [ord::get_db_block]
set repeater [$block findInst scan_tail_8_repeater_0]
set flop [$block findInst scan_end_3]
if {$repeater eq "NULL" || $flop eq "NULL"} {
  error "no chain ends of the top's scan stitching in $::env(PLAN_DB)"
}
set tail [[$repeater findITerm A] getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] plan_check_fork]
set fork [odb::dbNet_create $block plan_check_fork]
[$buffer findITerm A] connect $tail
[$buffer findITerm Y] connect $fork
lassign [$repeater getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set scan_in [$flop findITerm SI]
$scan_in disconnect
$scan_in connect $fork

file mkdir [file dirname $::env(PLAN_BAD_DB)]
write_db $::env(PLAN_BAD_DB)
