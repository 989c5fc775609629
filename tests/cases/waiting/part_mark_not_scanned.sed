/^        part_past_q\[entry\] <= 1'b1;$/s/1'b1/1'b0/
