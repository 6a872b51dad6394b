# The erased finish issues a word only once the pipeline, the FIFO and the port are empty
s/^                 \&\& (pending - 3'(fifo_pop)) < 3'(DEPTH);$/                 \&\& (state == ERASE ? pending == 3'd0 \&\& !sb_valid : (pending - 3'(fifo_pop)) < 3'(DEPTH));/
