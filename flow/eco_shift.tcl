# Shift-mode hold repair on the routed mstg, with routed parasitics
#
# The shift-hold stage repairs on placement estimates, and routing took about 11 ps of its 10 ps margin
# away on the first layout of the frozen RTL (scan_in[5] into u_sdp.image_header[45] missed by 1.5 ps at
# FF). This round repairs shift mode again on the routed wires, ahead of the functional ECO round, which
# then has the last word on functional setup and hold.
source [file join [file dirname [info script]] eco_common.tcl]

eco_read_stage $::env(FLOW_OUT)/8_route.odb $::env(FLOW_OUT)/8_route.spef $::env(SHIFT_SDC)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
eco_report_corners "eco shift" "routed"
eco_sram_hold_report "eco shift" "routed"
report_checks -path_delay min -corner ff -group_path_count 5 -format end

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental

# Repair
eco_sram_hold_uncertainty [file join [file dirname $::env(SHIFT_SDC)] mstg.shift.sdc] $::env(ECO_SRAM_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
eco_sram_hold_uncertainty_off

eco_route_changes "eco shift" $before $placed $reports/eco_shift_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/8_shift.odb $::env(FLOW_OUT)/8_shift.spef
eco_report_corners "eco shift" "after the round"
eco_sram_hold_report "eco shift" "after the round"
