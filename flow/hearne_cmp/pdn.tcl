# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# M1 and M2 rails and M5 straps feed the top's own cells in the channels and
# the centre column. M6 and M7 run over the whole die and M8 and M9 carry the
# supply from the bond points, which sit on a 20 um grid. The M5 straps
# stand 2.7 um apart, so that the hclk root buffers in the 10 um pin
# channels between the SRAMs draw from more than one pair.
# Every M2 to M5 stack leaves a 0.09 um M3 pad on its rail, which keeps its
# neighbour tracks legal only when it is centred on an M3 track. The pair is
# therefore set six M3 tracks (0.216 um) centre to centre, with the first
# strap on a track. At 0.072 um spacing and offset 2.7 the pads sat 9 and
# 3 nm off their tracks, and the next track came within 9 and 15 nm of them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.096 -pitch 2.7 -offset 2.709
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

# The bond points sit on a 20 um grid where an M9 strap crosses an M8 strap
# of its net (scripts/feed_points.py). Nothing else is routed above M7, so
# the straps between the bond points are set four times as dense on M8 and
# twice on M9. Every SRAM, the 6 um tall tag SRAMs too, then has an M8 strap
# of each net over it for its own M7 straps to land on.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0

# The north edge strip has no M6 strap of the die's pitch over it, so it gets
# a pair of its own in its middle, fed from every M7 strap that crosses it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmp_partition"} continue
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set strip_middle [expr {($partition_top + [$core yMax]) / 2.0 / $dbu}]
set pair_offset [expr {$strip_middle - (0.288 + 0.096) / 2 - [$core yMin] / double($dbu)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [format %.3f $pair_offset] -number_of_straps 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules above M5.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their M5 straps are their supply pins and meet the die's M6 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cmp_partition -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMS
# Their supply pins are M4 bars across the macro, picked up by M5 straps at
# twice the die's density and carried up on M6 and M7 straps of their own.
# The halo is kept below the macros' row halo, so that the die's M5 straps
# reach the first rails beside each macro. The offset keeps every M5 strap
# clear of the bar ends of all three macros, so that none of them lands half
# on a bar and gets no via.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x28 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.65
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch {0.114 0.114}
