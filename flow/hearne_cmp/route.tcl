source [file join [file dirname [info script]] .. common sdc.tcl]
source [file join [file dirname [info script]] padding.tcl]

# M1 TO M5 OVER THE PARTITIONS
# The top's view of the partition (partition_view.tcl) obstructs M1 to M4
# from the core edge on, which leaves a 0.756 um strip along its west edge
# (east when mirrored) open to the top's router, and leaves M5 open over the
# whole partition. Every part of a partition that its obstructions and pins
# leave open on those layers gets a routing obstruction for signal nets, so
# that the top's signal wires cross the partitions on M6 and M7 only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_clearance 100   ;# nm kept open around a partition pin

proc placed_box {inst box} {
  set origin [$inst getLocation]
  set width [[$inst getMaster] getWidth]
  lassign $origin x y
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    MY {
      return [list [expr {$x + $width - [$box xMax]}] [expr {$y + [$box yMin]}] \
        [expr {$x + $width - [$box xMin]}] [expr {$y + [$box yMax]}]]
    }
    default {
      error "route: [$inst getName] is placed [$inst getOrient], only R0 and MY are handled"
    }
  }
}

set created 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "cmp_partition"} continue
  set outline [$inst getBBox]

  # A database read from the abstract itself would have its M6 capacity
  # halved over the partitions again, with no sign but the overflow.
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq [$tech findLayer M5]} {
      error "route: [$inst getName] obstructs M5 in its master, so the database was not made from partition_view.tcl's view"
    }
  }
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set open [odb::newSetFromRect [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} continue
      set open [odb::subtractSet $open [odb::newSetFromRect {*}[placed_box $inst $box]]]
    }
    # On M5 the obstruction stands in for the abstract's own, which left
    # only the pin shapes open, so the pins there keep no clearance and are
    # reached from the edge strips as before. The supply straps get no
    # opening at all, since the obstructions leave supply nets free and the
    # grid's vias onto the straps are in place already.
    set clearance [expr {$layer_name eq "M5" ? 0 : $pin_clearance}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          lassign [placed_box $inst $box] x_low y_low x_high y_high
          set open [odb::subtractSet $open [odb::newSetFromRect \
            [expr {$x_low - $clearance}] [expr {$y_low - $clearance}] \
            [expr {$x_high + $clearance}] [expr {$y_high + $clearance}]]]
        }
      }
    }
    foreach rect [odb::getRectangles $open] {
      set obstruction [odb::dbObstruction_create $block $layer \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      $obstruction setExceptPGNetsObstruction
      incr created
    }
  }
}
puts "route: $created signal obstructions over the partitions on M1 to M5"

# LAYER ADJUSTMENTS
# The partition-to-centre wires leave the partitions' east edges in a band
# about 140 um tall at mid-height, and over the partitions M6 is the only
# horizontal layer open to them. With the platform's 0.25 on every layer,
# global routing left 176,843 overflowing M6 edges in that band after two
# rip-up rounds, with M7 at 1% use. M6 and M7 get 0.1, so that the router
# counts nearly all of their tracks and spreads the band over M7. M2 to M5,
# which only the channels and the centre column offer, keep 0.25.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
