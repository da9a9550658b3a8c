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
report_checks -path_delay min -corner ff -group_path_count 5 -format end

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental

# Delay buffers in front of each failing pin
# repair_timing sees only shift-mode setup here, which has 10 ns, and it put a hold buffer on a register
# output that also drives a functional path (19 ps of functional setup lost in a trial). A buffer in
# front of the failing pin alone delays no other load. SRAM inputs are the functional round's, since
# their paths are the same in both modes, and ports get no buffers.
set margin $::env(ECO_HOLD_MARGIN)
set added 0
for {set round 1} {$round <= $::env(ECO_SHIFT_HOLD_ROUNDS)} {incr round} {
  set failing [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      dict set failing [get_full_name $pin] $pin
    }
  }
  if {![dict size $failing]} break
  foreach name [dict keys $failing] {
    incr added
    insert_buffer -buffer_cell $::env(ECO_SHIFT_HOLD_BUFFER) -load_pins [dict get $failing $name] \
      -buffer_name eco_shift_hold_$added -net_name eco_shift_hold_net_$added
  }
  puts "eco shift: round $round, [dict size $failing] pins under the margin, $added delay buffers so far"
}
puts "eco shift: $added delay buffers added"
eco_report_corners "eco shift" "after the buffers"

eco_route_changes "eco shift" $before $placed $reports/eco_shift_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/8_shift.odb $::env(FLOW_OUT)/8_shift.spef
eco_report_corners "eco shift" "after the round"
report_checks -path_delay min -corner ff -group_path_count 5 -format end
