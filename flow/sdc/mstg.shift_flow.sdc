# mstg constraints for the flow's shift-mode hold repair: the shift mode with scan_en free
source [file join [file dirname [info script]] mstg.shift.sdc]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated register
# untimed, while sign-off times them. With scan_en free the gates pass the scan clock and both the D and
# SI paths of every scan flop are timed, as sign-off times them.
unset_case_analysis [get_ports scan_en]

# The shift constraints take the port budgets' reference, the scan clock's mean arrival, while scan_en is
# still held at 1, when OpenSTA times only the ungated registers and reads the mean some 25 ps early.
# They are set again from the mean over every register, as sign-off reads it.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 5000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 5000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# Sign-off times the PHY outputs with scan_en at 1, where the gating holds them at 0, so they get no hold
# buffers here.
set_false_path -to [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_first phy_lane_en[*]}]
