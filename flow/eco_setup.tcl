# Setup pass of the functional ECO round on the routed mstg, on the round's own database and extraction
source [file join [file dirname [info script]] eco_common.tcl]

eco_read_stage $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef $::env(FLOW_SDC)
set reports $::env(FLOW_OUT)/reports

# The round measures setup after its hold buffers only on estimates, and the route of every net moves
# paths by some ps: the first release 2.0 build left +1.6 ps at SS on the select of stream 0's
# aligned_bits. Where setup at SS is under the margin, cells are swapped and sized in place for it, with no
# new buffer, and every delay buffer stays.
set wns [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$wns >= $::env(ECO_SETUP_MARGIN)} {
  puts [format "eco setup: ss setup WNS %.1f ps, at least %s ps, no pass" $wns $::env(ECO_SETUP_MARGIN)]
  exit
}
puts [format "eco setup: ss setup WNS %.1f ps, under %s ps" $wns $::env(ECO_SETUP_MARGIN)]

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental
set_dont_touch [get_cells -quiet {eco_shift_hold_* eco_hold_* eco_second_hold_*}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
eco_route_changes "eco setup" $before $placed $reports/eco_setup_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
eco_report_corners "eco setup" "after the pass"
eco_sram_hold_report "eco setup" "after the pass"
