# Tape speed steps between tracks and clk_smp resets in data whose coded bits alternate, at the
# ports of gansu_rdc (the bench and make functions are in acquire_reset.mk). A speed_steps tape
# alternates 0.5% to 1% slow and fast tracks at 56 to 128 counts, a speed_fast tape nominal and
# fast tracks at 100 to 128 counts, and a speed_drawn tape draws each of 30 tracks' speed within
# 1% at 56 to 72 counts. A speed_pairs tape holds three given tracks, each after one at another
# speed.
ACQUIRE_SPEED_ENTRIES := $(call seeds,speed_steps,1,16) $(call seeds,speed_fast,1,8) $(call seeds,speed_drawn,1,8) \
  $(call seeds,speed_pairs,1,8)

# A reset released 60 to 660 bits into block 1's data. In reset_alternate tapes every data group
# after D0 and its inserted bit carry on the alternation; reset_random_fill tapes have data bytes
# of 0xAA or 0x55 alone and random inserted bits.
ACQUIRE_ALTERNATE_ENTRIES := $(call seeds,reset_alternate,1,12) \
  $(addsuffix :10000,$(call seeds,reset_alternate,1,6)) $(addsuffix :-10000,$(call seeds,reset_alternate,1,6)) \
  $(call seeds,reset_random_fill,1,12) \
  $(addsuffix :10000,$(call seeds,reset_random_fill,1,6)) $(addsuffix :-10000,$(call seeds,reset_random_fill,1,6))

$(eval $(call acquire_target,repair-acquire-speed,speed,$(ACQUIRE_SPEED_ENTRIES),every block of every track is stored with its data across steps of tape speed))
$(eval $(call acquire_target,repair-acquire-alternate,alternate,$(ACQUIRE_ALTERNATE_ENTRIES),every block from the specification's figure on is stored with its data))
