# mstg constraints for the flow: the functional mode with scan_en free
source [file join [file dirname [info script]] mstg.func.sdc]

# Release scan_en so that repair sees the scan enable tree and the shift paths into SI, hold included.
# The enable is static through a shift, so it arrives with the clock edge and has the whole cycle.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$lclk_clock -max 0 [get_ports scan_en]
set_input_delay {*}$lclk_clock -min 0 [get_ports scan_en]

# scan_en is timed against lclk here, so the crossing bound from lclk to hclk would also take its tree to
# the hclk flops, which sign-off times only in shift mode. It keeps one hclk period there.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]

# scan_en is 0 in the functional mode, and the PHY outputs are held at 0 while it is 1, so its path through
# the output gating carries no transition that either mode times.
set_false_path -from [get_ports scan_en] -to [get_ports {phy_tx_data[*] phy_tx_valid phy_tx_first phy_lane_en[*]}]
