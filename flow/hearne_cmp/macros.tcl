source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [block_row]

# place_macro refuses every mirrored partition (MPL-0005) even where its pins
# are on track, so macros are placed through odb and their pins checked here.
proc place_block {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Every signal pin of a macro must sit on a track of its layer. Only R0 and MY
# are used, which leave y alone and mirror x within the macro.
proc check_pins_on_track {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set local [expr {([$shape xMin] + [$shape xMax]) / 2}]
          if {$mirrored} {
            set local [expr {[$box getDX] - $local}]
          }
          set centre [expr {[$box xMin] + $local}]
          set tracks [$grid getGridX]
        } else {
          set centre [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
          set tracks [$grid getGridY]
        }
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        if {($centre - $origin) % $pitch} {
          error "pin [$inst getName]/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
}

# PARTITIONS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmp_partition"} continue
  lassign [dict get $row [$inst getName]] x y orientation
  place_block $inst $x $y $orientation
  check_pins_on_track $inst
}

# CENTRE COLUMN
# The SRAM pins are all on the left edge, so R0 faces them west and MY east.
lassign [dict get $row column] column_x column_y
set column_height [expr {[[[ord::get_db] findMaster cmp_partition] getHeight] / double($dbu)}]

proc sram_of {bank kind} {
  set inst [[ord::get_db_block] findInst "u_bank$bank.u_${kind}_sram.u_macro"]
  if {$inst eq "NULL"} {
    error "no $kind SRAM for bank $bank"
  }
  return $inst
}

proc snap {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

# Free-list SRAM in the middle of the column, tag SRAMs in a stack of four on
# either side of it, each beside the data SRAMs of its banks.
set free_sram [$block findInst u_free_list.u_sram.u_macro]
set free_width [expr {[[$free_sram getMaster] getWidth] / double($dbu)}]
set free_height [expr {[[$free_sram getMaster] getHeight] / double($dbu)}]
set middle_x [expr {$column_x + $column_width / 2}]
set middle_y [expr {$column_y + $column_height / 2}]
set free_x [expr {$middle_x - $free_width / 2}]
place_block $free_sram [snap $free_x] [snap [expr {$middle_y - $free_height / 2}]] R0
check_pins_on_track $free_sram

# Data SRAMs: banks 0 to 3 in the north tier and 4 to 7 in the south, each
# tier as two back-to-back pairs with a pin channel west of, between and
# east of them. The tiers close in on the middle band, since a bank reads its
# tag and data SRAMs in the same cycle, with a gap of tier_channel between.
# The logic takes the column's ends and these gaps.
set data_width [expr {[[[sram_of 0 data] getMaster] getWidth] / double($dbu)}]
set data_height [expr {[[[sram_of 0 data] getMaster] getHeight] / double($dbu)}]
set gap [expr {($column_width - 4 * $data_width) / 3}]
set north_y [expr {$middle_y + $free_height / 2 + $tier_channel}]
set south_y [expr {$middle_y - $free_height / 2 - $tier_channel - $data_height}]
foreach {tier first y} [list north 0 $north_y south 4 $south_y] {
  for {set slot 0} {$slot < 4} {incr slot} {
    set pair [expr {$slot / 2}]
    set x [expr {$column_x + $gap * ($pair + 0.5) + $data_width * $slot}]
    set orientation [expr {$slot % 2 ? "MY" : "R0"}]
    set sram [sram_of [expr {$first + $slot}] data]
    # The pair's second SRAM starts on the grid step at or after the first
    # one's end, since snapping each on its own let them overlap by 16 nm.
    set x [snap $x]
    if {$slot % 2} {
      set x [expr {max($x, ceil(($pair_x + $data_width) / 0.048 - 1e-6) * 0.048)}]
    }
    set pair_x $x
    place_block $sram $x [snap $y] $orientation
    check_pins_on_track $sram
  }
}

set tag_width [expr {[[[sram_of 0 tag] getMaster] getWidth] / double($dbu)}]
set tag_height [expr {[[[sram_of 0 tag] getMaster] getHeight] / double($dbu)}]
set stack_height [expr {4 * $tag_height + 3 * $tag_gap}]
foreach {banks x orientation} [list \
    {0 1 4 5} [expr {$free_x - $channel - $tag_width}] R0 \
    {2 3 6 7} [expr {$free_x + $free_width + $channel}] MY] {
  set y [expr {$middle_y + $stack_height / 2 - $tag_height}]
  foreach bank $banks {
    set sram [sram_of $bank tag]
    place_block $sram [snap $x] [snap $y] $orientation
    check_pins_on_track $sram
    set y [expr {$y - $tag_height - $tag_gap}]
  }
}
