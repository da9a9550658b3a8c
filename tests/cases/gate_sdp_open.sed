# The SDP gate's request and register-write terms stuck at 1, which holds the SDP gate open
s/\.en      (sdp_gate_req | wr_take_sdp | sdp_load_pending_copy | rst_l),/.en      (1'b1 | sdp_load_pending_copy | rst_l),/
