# PADDING OF THE WIDE AND-OR CELLS
# AO222x2, AO221x1, AO32x1 and OA222x2, with five and six inputs, held 1,299
# of top t10's 4,538 router markers, 783 of them M2 end-of-line keep-outs,
# on 3.6% of the centre column's cell area (runs: Top, router violations in
# the centre column (t10)). One site on each side leaves their pins room.
# Padding lives in the placer's session only, so this is sourced before every
# legalization of the top: global and detailed placement (PRE_GLOBAL_PLACE_TCL,
# PRE_DETAIL_PLACE_TCL), the tree (tree.tcl) and the global route (route.tcl).
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(AO222x2|AO221x1|AO32x1|OA222x2)_ASAP7_75t_} [$master getName]]} {
      lappend padded_masters [$master getName]
    }
  }
}
if {[llength $padded_masters] == 0} {
  error "padding.tcl: none of the wide AND-OR cells is in the libraries"
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding.tcl: one site each side of [llength $padded_masters] masters"
