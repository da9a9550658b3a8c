# Setup pass of the functional ECO round on the routed mstg, on the round's own database and extraction
source [file join [file dirname [info script]] eco_common.tcl]

eco_read_stage $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef $::env(FLOW_SDC)
set reports $::env(FLOW_OUT)/reports

# The round's hold buffers and the incremental route of the nets that they cut cost setup and slew that the
# round measured only on estimates. The select of stream 0's aligned_bits, one repair buffer with 75 loads,
# went from +15.6 ps before the hold buffers to -20.8 ps after the route in the first release 2.0 record
# build, and after a swap of that buffer alone its loads read 332 ps of slew at FF, over the 320 ps limit.
# Slew and cap are repaired here with the round's margin, then cells are sized and swapped in place for
# setup, and every delay buffer stays.
set wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
puts [format "eco setup: ss setup WNS %.1f ps before the pass (margin %s ps)" $wns $::env(ECO_SETUP_MARGIN)]

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental
set_dont_touch [get_cells -quiet {eco_shift_hold_* eco_hold_* eco_second_hold_*}]
repair_design -slew_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
eco_route_changes "eco setup" $before $placed $reports/eco_setup_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
eco_report_corners "eco setup" "after the pass"
eco_sram_hold_report "eco setup" "after the pass"
