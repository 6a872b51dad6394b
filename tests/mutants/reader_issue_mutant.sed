# Mutant 91: i_slot loads issue_slot at every edge, not only on issue
/^        i_slot    <= issue_slot;$/d
s/^      i_valid <= issue;$/      i_valid <= issue;\n      i_slot    <= issue_slot;/
