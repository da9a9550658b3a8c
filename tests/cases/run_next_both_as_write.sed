# A write and a read at the same edge taken as a write alone
s/        2'b10: below_next\[s\] = below_up\[s\];/        2'b10, 2'b11: below_next[s] = below_up[s];/
