# The decision from the present stream_on instead of its value after the edge
s/assign run_next\[s\] = stream_on_next\[s\] & below_next\[s\];/assign run_next[s] = stream_on[s] \& below_next[s];/
