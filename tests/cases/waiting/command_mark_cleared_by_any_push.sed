s/^      if (push && write_q == POINTER_W'(index)) begin$/      if (push \&\& 1'b1) begin/
