# The run decision blind to the multiplexer's read step
s/case ({write_step\[s\], q_issue\[s\]})/case ({write_step[s], 1'b0})/
