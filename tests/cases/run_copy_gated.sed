# The stream's run copies clocked behind the stream's own gate instead of on the ungated lclk
/logic \[RUN_COPIES-1:0\] run_copy;/,/^  end$/s/posedge rclk/posedge clk/
