s/^  assign fill_valid = done_valid && done_leaf && !done_reserved && /  assign fill_valid = done_valid \&\& /
