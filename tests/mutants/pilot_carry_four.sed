# Booth rows take four times the residual where they should take twice
s/assign multiple_two = {residual, 1'b0};/assign multiple_two = {residual[8:0], 2'b0};/
