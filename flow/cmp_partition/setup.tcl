# POWER STRAPS
# Every M2 to M5 via stack leaves a 0.09 um M3 pad on its rail, which keeps
# its neighbour tracks legal only when it is centred on an M3 track (36 nm
# pitch, 9 nm offset). The pair stands six M3 tracks (0.216 um) centre to
# centre with the first strap on a track; at 0.072 um spacing and offset 2.7
# every VSS pad sat 9 nm and every VDD pad 3 nm off its track, as at the top
# (runs: Top, router violations in the centre column (t10)).
set strap_layer   M5
set strap_width   0.12
set strap_spacing 0.096
set strap_pitch   5.4
set strap_offset  2.709

# PIN ROWS
# Host pins use M5 alone. No mirror position puts both the M3 tracks (36 nm
# pitch, 9 nm offset) and the M5 tracks (48, 12) of the mirrored copies on
# the top's tracks, and both layers must be on track. At two tracks apart
# (0.096 um) the channel pins took 32.5 um, and 2,252 of run s10's 3,051
# router violations lay within x = 80 to 100 um and 40 um of the south edge,
# 1,521 of them naming the channel inputs' hold delay lines; 449 lay at the
# west end of the host row, most naming the host port buffers that stand at
# their pins (runs: Partition run s10). The channel pins now stand four
# tracks apart and the host pins three.
set host_pin_step  0.144
set host_layers    {M5}
set chan_pin_step  0.192
set chan_layers    {M5}
# The east-edge pins are spread over about three quarters of the height,
# since the top carries their wires to the centre column on M6 alone. Packed
# at one track (336 pins in 32 um) they overflowed M6 on 134,000 edges.
set side_pin_step  0.768
set side_layers    {M4}
set pin_depth      0.4
