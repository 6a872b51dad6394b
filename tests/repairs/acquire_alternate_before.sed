# The lock detector as it was: no phase check after a reset
s/^  assign check_step       = .*;$/  assign check_step       = 1'b0;/
