s/^      earliest_due_q <= earliest_due;$/      earliest_due_q <= 1'b0;/
