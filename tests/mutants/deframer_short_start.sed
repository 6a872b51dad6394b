# A broken copy for the failing demonstration: a block starts with data_count at 8, so the
# count passes 15 inside the block
s/^        data_count <= 10'd16;$/        data_count <= 10'd8;/
