# i_slot loads only for stored slots, so the words of an erased slot carry the slot before it
/^        i_slot    <= issue_slot;$/d
s/^      i_valid <= issue;$/      i_valid <= issue;\n      if (issue \&\& slot_map[0]) i_slot <= issue_slot;/
