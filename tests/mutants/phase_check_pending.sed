# Mutant 99 of the sign-off draw: a running check ends at every window that neither steps nor fails
s/ || check_pending && zeros <= 7'(CHECK_ZEROS) && !window_clean)/ || 1'b0)/
