# The erased finish of a cut block starts again at the word already at the port
s/^          issue_word <= sb_word + 5'd1;$/          issue_word <= sb_word;/
