[tasks]
prove
unsynchronized

[options]
prove: mode prove
prove: depth 8
unsynchronized: mode bmc
unsynchronized: depth 12

[engines]
smtbmc yices

[script]
prove: read_slang --top write_sync_miter rdc_reset_sync.sv rdc_sync.sv rdc_sync_mutant.sv write_sync_miter.sv
unsynchronized: read_slang --top write_sync_miter -G RING_RESET_SYNC=0 rdc_reset_sync.sv rdc_sync.sv rdc_sync_mutant.sv write_sync_miter.sv
prep -top write_sync_miter

[files]
rdc_reset_sync.sv
rdc_sync.sv
rdc_sync_mutant.sv
write_sync_miter.sv
