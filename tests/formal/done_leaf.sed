s/^  assign fill_valid = done_valid && done_leaf && /  assign fill_valid = done_valid \&\& 1'b1 \&\& /
