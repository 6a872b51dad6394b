[tasks]
prove
ports

[options]
prove: mode prove
prove: depth 2
ports: mode bmc
ports: depth 40

[engines]
smtbmc yices

[script]
read_slang --top deframer_word_last_miter rdc_deframer.sv rdc_deframer_mutant.sv deframer_word_last_miter.sv
ports: chformal -remove n:*invariant_*
prep -top deframer_word_last_miter

[files]
rdc_deframer.sv
rdc_deframer_mutant.sv
deframer_word_last_miter.sv
