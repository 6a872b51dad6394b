[options]
mode bmc
depth 60

[engines]
abc bmc3

[script]
read_slang --top viterbi_reset_detector rdc_viterbi.sv rdc_viterbi_mutant.sv viterbi_reset_detector.sv
prep -top viterbi_reset_detector

[files]
rdc_viterbi.sv
rdc_viterbi_mutant.sv
viterbi_reset_detector.sv
