[tasks]
release
eco
lp
eco3
release_ports: release ports
eco_ports: eco ports
lp_ports: lp ports
eco3_ports: eco3 ports

[options]
~ports: mode prove
~ports: depth 2
ports: mode bmc
ports: depth 12

[engines]
smtbmc yices

[script]
release: read_slang --top reader_issue_miter rdc_sync.sv rdc_buffer_read.sv rdc_buffer_read_mutant.sv reader_issue_miter.sv
eco: read_slang -D ERASED_SLOTS --top reader_issue_miter rdc_sync.sv rdc_buffer_read.sv rdc_buffer_read_mutant.sv reader_issue_miter.sv
# The low-power build's reader with its gated clock tied to clk: the gate takes edges from
# both copies alike, and every register that reads the slot number is on the gated clock.
lp: read_slang -D ERASED_SLOTS -D READ_GATE --top reader_issue_miter rdc_sync.sv rdc_buffer_read.sv rdc_buffer_read_mutant.sv reader_issue_miter.sv
# Release 1.5's reader, gated as above, with its retiming flops held equal as well
eco3: read_slang -D ERASED_SLOTS -D READ_GATE -D RETIMED --top reader_issue_miter rdc_sync.sv rdc_buffer_read.sv rdc_buffer_read_mutant.sv reader_issue_miter.sv
# The reader's own assertion on slot_gray is the testbench's, not part of the miter
chformal -remove t:$check a:src=rdc_buffer_read*.sv* %i
ports: chformal -remove n:*invariant_*
prep -top reader_issue_miter

[files]
rdc_sync.sv
rdc_buffer_read.sv
rdc_buffer_read_mutant.sv
reader_issue_miter.sv
