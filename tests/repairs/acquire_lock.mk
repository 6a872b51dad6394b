# Lock detection on loud tracks and the phase check after a clk_smp reset, at the ports of
# gansu_rdc (the bench and make functions are in acquire_reset.mk). A loud_edge tape holds
# twelve tracks at nominal speed, every other one at 118 to 128 counts, whose preambles put
# the first data window's end at the seed's own distance before block 0's sync pattern
# (seeds 104, 198 and 242 lose blocks when doubtful strobes alone clear the lock);
# loud_nominal and loud_offset tapes hold twelve tracks of 56 to 128 counts at nominal speed
# and on a tape 0.5% to 1% off throughout. A reset_loud tape takes a reset in the data of one
# of the first four blocks of an eight-block track at 96 to 128 counts, a reset_mixed tape the
# same on blocks with runs of 0xFF, 0xAA or 0x55 bytes at 56 to 128 counts, at nominal speed
# or at a speed drawn within 1%, and a reset_sparse tape the same at nominal speed on blocks
# whose bytes all have one value of one or two set bits (seeds 1 to 12 here; the whole set is
# in repair-acquire-byte below).
ACQUIRE_LOUD_ENTRIES := $(call seeds,loud_edge,1,16) loud_edge/104 loud_edge/198 loud_edge/242 \
  $(call seeds,loud_nominal,1,8) $(call seeds,loud_offset,1,8) \
  $(call seeds,reset_loud,1,60) $(addsuffix :10000,$(call seeds,reset_loud,1,60)) \
  $(call seeds,reset_mixed,1,30) $(addsuffix :10000,$(call seeds,reset_mixed,1,30)) \
  $(call seeds,reset_sparse,1,12)

# A reset asserted 60 to 660 bits after the first bit of block 1 of eight-block tracks without
# noise, in data groups and inserted bits that alternate (odd seeds) or in 0xAA or 0x55 bytes
# with random inserted bits (even seeds), at 64 counts (reset_phase) or at 96 to 128 counts
# (reset_phase_loud), at nominal speed or at a speed drawn within 1%.
ACQUIRE_PHASE_ENTRIES := $(call seeds,reset_phase,1,100) $(addsuffix :10000,$(call seeds,reset_phase,1,50)) \
  $(call seeds,reset_phase_loud,1,50) $(addsuffix :10000,$(call seeds,reset_phase_loud,1,25))

$(eval $(call acquire_target,repair-acquire-loud,loud,$(ACQUIRE_LOUD_ENTRIES),every block of every track and every block from the specification's figure on after a reset is stored with its data))
$(eval $(call acquire_target,repair-acquire-phase,phase,$(ACQUIRE_PHASE_ENTRIES),every block from the specification's figure on is stored with its data))

# RESETS IN DATA OF ONE BYTE VALUE (outside CI)
# 240 resets at nominal speed and 480 at a speed drawn within 1% in blocks whose data bytes all
# have one of 24 values, and 64 at nominal speed in values of one or two set bits. Some fail
# (the README's open list): a loop that pulls in a speed offset on such data can take more than
# 2,000 bits, and after a reset in blocks of 0x04 bytes the loop can lock half a bit off.
ACQUIRE_BYTE_ENTRIES := $(call seeds,reset_byte,1,240) $(addsuffix :10000,$(call seeds,reset_byte,1,480)) \
  $(call seeds,reset_sparse,1,64)

$(eval $(call acquire_target,repair-acquire-byte,byte,$(ACQUIRE_BYTE_ENTRIES),every block from the specification's figure on is stored with its data))
