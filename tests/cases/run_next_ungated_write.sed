# A queue write counted as a step even at an edge that the stream's gate holds back
s/assign write_step\[s\] = gate_pass\[s\] & q_we\[s\];/assign write_step[s] = q_we[s];/
