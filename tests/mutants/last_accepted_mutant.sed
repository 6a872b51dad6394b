# Mutant 22 of the second draw: the last word of slot 185 marks the track accepted in any state
s/^\( *if (\)state == FINISH \&\& \(sb_valid \&\& sb_ready \&\& sb_last \&\& sb_id == 8'(SLOTS - 1)) begin\)$/\11'b1 \&\& \2/
