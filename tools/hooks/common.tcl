# Options of laypnr's own for every layout stage.
#
# Hold repair: at any positive margin laypnr's hold repair also pads ends
# that meet hold narrowly. After global routing that padding had put five
# and six buffers on paths that then missed setup by 160 to 180 ps (tm_ready
# into the merge, the next-expected SRAMs' address), while routing left
# those ends 95 to 120 ps of hold to spare. -hold_missed_only keeps nothing
# in hand at ends that meet the margin; the ends that routing then pushes
# under it are mended after routing.
lappend hold_options -hold_missed_only
