# Tracks separated by head gaps of exactly 256 samples, at the ports of gansu_rdc (the bench
# and make functions are in acquire_reset.mk and acquire_level.mk). A gap tape gives six
# nominal tracks, each at its own phase. A gap_levels tape gives weak and loud tracks in turn,
# whose gain and taps start from their reset values only if the front end stops at the gap.
ACQUIRE_GAP_ENTRIES := gap/1 gap/2 $(call seeds,gap_levels,1,8)

$(eval $(call acquire_target,repair-acquire-gap,gap,$(ACQUIRE_GAP_ENTRIES),every block of every track in the range of levels is stored with its data))
