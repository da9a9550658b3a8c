# The decision from the level before the pointers' edge, one cycle late
s/case ({write_step\[s\], q_issue\[s\]})/case (2'b00)/
