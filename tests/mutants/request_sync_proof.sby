[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top request_sync_miter rdc_reset_sync.sv rdc_sync.sv rdc_sync_mutant.sv request_sync_miter.sv
prep -top request_sync_miter

[files]
rdc_reset_sync.sv
rdc_sync.sv
rdc_sync_mutant.sv
request_sync_miter.sv
