# The run decision blind to the stream's write step
s/case ({write_step\[s\], q_issue\[s\]})/case ({1'b0, q_issue[s]})/
