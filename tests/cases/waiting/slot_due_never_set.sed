s/^        slot_due_q\[entry\] <= earliest_due;$/        slot_due_q[entry] <= 1'b0;/
/^        slot_due_q\[entry\] <= 1'b1;$/s/1'b1/1'b0/
