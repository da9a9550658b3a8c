# Constraints of one mode at one corner for chip integration, with the port budgets resolved on the final
# layout as sign-off resolves them in its session of that mode and corner
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One corner a session, as in sign-off. The host, AUX and scan budgets count from the mean clock arrival
# of their registers, which at_mean_arrival turns into a -reference_pin on the register nearest that mean
# at the corner of the session. No register is nearest at both corners, so each corner has its own file,
# and the files of a mode differ only in those registers.
# The libraries are sign-off's views: with the kit's own, no clock passes a clock gate that scan_en holds
# open, and the mean arrival of the scan clock would leave the gated registers out.
suppress_message STA 1212
define_corners $corner
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_OUT)/mstg_$corner.spef

# write_sdc keeps the -reference_pin, so the written file sources nothing.
set ::clock_tree_built 1
read_sdc flow/sdc/mstg.$mode.sdc
set_propagated_clock [all_clocks]

# Header
# write_sdc keeps no comments and sets no units, so the header gives both.
set constraints $::env(HANDOFF_OUT)/mstg_$corner.$mode.sdc
write_sdc -no_timestamp $constraints.partial
set stream [open $constraints.partial]
set body [read $stream]
close $stream
set stream [open $constraints.partial w]
puts $stream "# mstg, mode $mode, corner [string toupper $corner], written by flow/handoff_sdc.tcl from flow/sdc/mstg.$mode.sdc\
  on the final layout"
puts $stream "# Times are in ps and loads in fF. The reason for each exception is given in the source file. The port\
  budgets that count from a mean clock arrival name the register nearest that mean at [string toupper $corner]."
puts -nonewline $stream $body
close $stream
file rename -force $constraints.partial $constraints
puts "handoff: $mode constraints at $corner, [llength [get_ports *]] ports"
