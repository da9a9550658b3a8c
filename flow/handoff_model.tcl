# Liberty timing model of mstg in the functional mode, at one corner
set corner $::env(HANDOFF_CORNER)

# One corner a session: with both loaded, the fast model takes the slow corner's clock to output
suppress_message STA 1212
define_corners $corner
# The libraries are sign-off's views of the kit's (flow/handoff.mk, HANDOFF_LIBS_SS and HANDOFF_LIBS_FF).
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_OUT)/mstg_$corner.spef

# Constraints with the clock ports undriven
# write_timing_model would add the clock ports' driving cell to every arc, and set_drive cannot replace
# a driving cell, so set_driving_cell skips the clock ports while the functional constraints are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set clock_ports [get_ports {lclk hclk auxclk}]
  set ports [lmap port [lindex $args end] {
    if {$port in $clock_ports} continue
    set port
  }]
  set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
read_sdc flow/sdc/mstg.func.sdc
rename set_driving_cell ""
rename set_driving_cell_all set_driving_cell
set_propagated_clock [all_clocks]

set model $::env(HANDOFF_OUT)/mstg_$corner.lib
write_timing_model -library_name mstg_$corner -cell_name mstg $model.partial
file rename -force $model.partial $model
puts "handoff: timing model at $corner, [file size $model] bytes"
