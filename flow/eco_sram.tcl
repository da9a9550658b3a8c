# Second pass of the functional ECO round at every pin under its margin, on the round's own database and
# extraction
source [file join [file dirname [info script]] eco_common.tcl]

eco_read_stage $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef $::env(FLOW_SDC)
set reports $::env(FLOW_OUT)/reports

proc hold_margin {pin} {
  if {[$pin is_top_level_port]} {
    return $::env(ECO_HOLD_MARGIN)
  }
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    return $::env(ECO_SRAM_HOLD_MARGIN)
  }
  return $::env(ECO_HOLD_MARGIN)
}
proc every_pin {path} {
  return 1
}

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental
set_dont_touch [get_cells -quiet {eco_shift_hold_* eco_hold_*}]
eco_hold_buffers "eco second" every_pin hold_margin 1
eco_route_changes "eco second" $before $placed $reports/eco_second_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
eco_report_corners "eco second" "after the pass"
eco_sram_hold_report "eco second" "after the pass"
