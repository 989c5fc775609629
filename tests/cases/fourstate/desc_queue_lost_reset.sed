/^      parts_held_q <= '0;$/d
