# Global and detailed routing of mstg
source [file join [file dirname [info script]] common.tcl]

# Libraries at SS and FF, the SRAMs' typical view at both
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(BACKEND_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(FLOW_OUT)/7_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

set reports $::env(FLOW_OUT)/reports
file mkdir $reports

proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Revision pairs
# Other nets are kept off each pair's unused cell from here to the final views, so that a metal fix moves
# a bit by its own nets alone (flow/revision.tcl).
source [file join [file dirname [info script]] revision.tcl]
revision_block [revision_pairs]

# Global route
# The router must leave capacity for pin access on M2 and M3, where the cells' pins and the SRAMs' M4 pins
# crowd, so those layers give up the most. A congested result stops the flow here: detailed routing of
# an overflowing design takes hours and does not converge.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_stage $::env(FLOW_OUT)/8_1_grt_failed.odb
  puts "route: global route overflows, see $reports/route_congestion.rpt"
  error $message
}
estimate_parasitics -global_routing
report_corners "global route"

# Repair with global-route parasitics
# The tree and the placement repair saw wires estimated from placement, so the first repair with routed
# lengths happens here, and only the nets that legalization moved are routed again.
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100

# Hold at FF, before detailed routing
# The margin is the post-route round's own and the widening from the global-route estimate to the routed
# extraction, read endpoint by endpoint in the gap table of the run record. Each gated SRAM pin is held as
# if already padded to the late end of its band, so the round's pads leave its inputs their margin.
source [file join [file dirname [info script]] sram_lead.tcl]
sram_hold_projection "route" [expr {$::env(ROUTE_SRAM_HOLD_MARGIN) - $::env(ROUTE_HOLD_MARGIN)}]
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 20
sram_hold_projection_clear
puts "route: [expr {[llength [get_cells -quiet hold*]] - $hold_before}] hold buffers at global route, [llength [get_cells -quiet hold*]] in all"
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after repair"

# Decap cells go in after the repair's legalization, so that its buffers take the sites beside their pins first
source [file join [file dirname [info script]] decap.tcl]
global_connect
check_supplies
write_guides $::env(FLOW_OUT)/route.guide
write_stage $::env(FLOW_OUT)/8_1_grt.odb

# Antennas
# The kit's technology LEF carries no antenna rules, so the check finds nothing to repair; it stays so
# that a LEF with rules would stop the flow here.
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  error "route: antenna violations after global route, see $reports/route_antennas.rpt"
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(FLOW_OUT)/logs/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
if {![design_is_routed]} {
  error "route: some nets are not routed"
}
puts "route: detailed route left $violations violations"
report_design_area
write_stage $::env(FLOW_OUT)/8_route.odb

# Parasitics for the ECO stage
# Extraction drops the router's patches from the database in memory, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/8_route.spef
