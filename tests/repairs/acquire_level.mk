# Acquisition after a reset released in a preamble and on tracks of every level (the bench
# and its make functions are in acquire_reset.mk)

# A clk_smp reset released inside a preamble, at nominal speed and at +-1%
ACQUIRE_PREAMBLE_ENTRIES := $(call seeds,preamble,1,32) \
  $(addsuffix :10000,$(call seeds,preamble,1,16)) $(addsuffix :-10000,$(call seeds,preamble,1,16))

# Tracks at levels in the specification's range: one from reset at 104 to 128 counts, one at
# 120 after a nominal one, one at 90 to 115 after a weak one, nominal tracks at -0.9% with
# 1.1 counts of noise after others, and eight at random levels at nominal speed and +-1%
ACQUIRE_LEVEL_ENTRIES := $(call seeds,loud,1,16) $(call seeds,after,1,8) $(call seeds,weak,1,24) \
  $(call seeds,slow,1,16) $(call seeds,levels,1,16) \
  $(addsuffix :10000,$(call seeds,levels,1,8)) $(addsuffix :-10000,$(call seeds,levels,1,8))

# Nominal tracks after loud ones, and after silence, weak or loud ones up to 255 counts
ACQUIRE_SETTLE_ENTRIES := $(call seeds,pairs,1,24) $(call seeds,before,1,16)

$(eval $(call acquire_target,repair-acquire-preamble,preamble,$(ACQUIRE_PREAMBLE_ENTRIES),every block from the specification's figure on is stored with its data))
$(eval $(call acquire_target,repair-acquire-level,level,$(ACQUIRE_LEVEL_ENTRIES),every block of every track in the range of levels is stored with its data))
$(eval $(call acquire_target,repair-acquire-settle,settle,$(ACQUIRE_SETTLE_ENTRIES),every block of every nominal track after a change of level is stored with its data))
