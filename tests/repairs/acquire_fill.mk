# Blocks whose data bytes alternate their coded bits as the preamble tone does, at the ports of
# gansu_rdc (the bench and make functions are in acquire_reset.mk and acquire_level.mk). A fill
# tape gives two tracks whose blocks carry a run of 0xAA or 0x55 bytes, and a reset_fill tape a
# clk_smp reset in mid-track on blocks made of such bytes alone.
ACQUIRE_FILL_ENTRIES := $(call seeds,fill,1,16) \
  $(addsuffix :10000,$(call seeds,fill,1,8)) $(addsuffix :-10000,$(call seeds,fill,1,8)) \
  $(call seeds,reset_fill,1,8) \
  $(addsuffix :10000,$(call seeds,reset_fill,1,8)) $(addsuffix :-10000,$(call seeds,reset_fill,1,8))

$(eval $(call acquire_target,repair-acquire-fill,fill,$(ACQUIRE_FILL_ENTRIES),every block with alternating data and every block from the specification's figure on is stored with its data))
