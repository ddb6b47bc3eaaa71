# PORT BUFFERS
# The flow buffers the ports just ahead of global placement, and the placer
# left a quarter of the buffers more than 30 um from their pins, one output's
# 427 um away with 459 ps on its net alone (run n9). Each goes to its pin
# here, ahead of the design repair, which then buffers the longer net on the
# other side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "resize: $moved port buffers moved to their pins"
