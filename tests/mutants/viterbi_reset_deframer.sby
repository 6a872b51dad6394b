[options]
mode bmc
depth 112

[engines]
abc bmc3

[script]
read_slang --top viterbi_reset_deframer rdc_deframer.sv viterbi_reset_deframer.sv
prep -top viterbi_reset_deframer

[files]
rdc_deframer.sv
viterbi_reset_deframer.sv
