[tasks]
bound: pilot
digits: pilot
full_scale: pilot
bound_bad: pilot
residual

[options]
mode prove
bound: depth 1
digits: depth 1
full_scale: depth 1
bound_bad: depth 6
residual: depth 3

[engines]
smtbmc yices

[script]
bound: read_slang --top pilot_carry_reach rdc_pilot.sv pilot_carry_reach.sv
bound_bad: read_slang --top pilot_carry_reach rdc_pilot.sv pilot_carry_reach.sv
digits: read_slang --top pilot_carry_reach -G DIGITS=1 rdc_pilot.sv pilot_carry_reach.sv
full_scale: read_slang --top pilot_carry_reach -G DIGITS=1 -G RESIDUAL_LIMIT=512 rdc_pilot.sv pilot_carry_reach.sv
residual: read_slang --top pilot_carry_residual rdc_timing_loop.sv pilot_carry_residual.sv
prep

[files]
pilot: rdc_pilot.sv
pilot: pilot_carry_reach.sv
residual: rdc_timing_loop.sv
residual: pilot_carry_residual.sv
