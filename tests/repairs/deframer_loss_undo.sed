# The block sequence aborts on the loss flag of its own strobe again, before the block's bits
# have left the detector.
s/^        if (reopen | (framed_lost & (data_count != BLOCK_DATA_BITS))) begin$/        if (reopen | zero_run_next[5]) begin/
