# Functional ECO round on the routed mstg: SRAM clock pins, slew, setup and hold, routed again incrementally
source [file join [file dirname [info script]] eco_common.tcl]

# The round starts from the shift-mode round's database and that round's own extraction, so the flow
# reads no parasitics that it did not write itself.
eco_read_stage $::env(FLOW_OUT)/8_shift.odb $::env(FLOW_OUT)/8_shift.spef $::env(FLOW_SDC)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports
eco_report_corners "eco" "routed"
eco_sram_hold_report "eco" "routed"

set before [eco_connections]
set placed [eco_placement]
global_route -start_incremental

# SRAM clock branches under the gates
# The tree stage pads each SRAM's own branch from placement estimates to a lead well over its band, and
# the routed wires move it by some ps. With routed parasitics, each is padded here into its band
# (ECO_SRAM_LEAD) in steps finer than one pad (flow/sram_lead.tcl).
source [file join [file dirname [info script]] sram_lead.tcl]

# The hook of each SRAM clock branch: the input of an SRAM gate, or of the buffer of an SRAM clock pin
# without a gate, with the SRAM pin and the branch's label
proc sram_hooks {} {
  set hooks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set sram [sram_below [[$inst findITerm GCLK] getNet]]
      set input [$inst findITerm CLK]
    } elseif {[string match *_clock [$inst getName]]} {
      set sram [sram_below [[$inst findITerm Y] getNet]]
      set input [$inst findITerm A]
    }
    if {$input eq "" || $sram eq ""} continue
    regsub -all {\\|\[|\]|\.|/} [get_full_name $sram] {_} label
    lappend hooks [list $input $sram $label]
  }
  if {[llength $hooks] != 13} {
    error "eco: [llength $hooks] SRAM clock branches found, not 13"
  }
  return $hooks
}

sta::find_requireds
set sram_pads 0
foreach hook [sram_hooks] {
  lassign $hook input sram_pin label

  # The queue read clocks hang on the ungated branch and stay as the tree stage left them
  set gate [eco_sram_branch_root $input]
  if {$gate eq "multiplexer"} {
    puts [format "eco: SRAM clock %-52s on the multiplexer branch, not padded" [get_full_name $sram_pin]]
    continue
  }
  set times [lead_region [register_clock_pins [[$gate findITerm GCLK] getNet]]]
  set gclk [get_pins [$gate getName]/GCLK]
  set credit [expr {[lead_arrival $gclk max] - [lead_arrival $gclk min]}]
  set first_lead [expr {[lindex $times 0] - [lead_arrival $sram_pin min]}]
  set band [expr {[string match u_sdp* [get_full_name $sram_pin]] ? $::env(ECO_SDP_LEAD) : $::env(ECO_SRAM_LEAD)}]
  set hook [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
  lassign [lead_trim ${label}_eco_pad $hook $sram_pin $times $credit $band $::env(SRAM_LEAD_SKEW) \
    $::env(SRAM_PAD_CELLS) $::env(SRAM_TRIM_CELLS) $::env(CTS_PAD_LIMIT)] lead pads trim top
  incr sram_pads [llength $pads]
  puts [format "eco: SRAM clock %-52s %d pad buffers (%s), pin buffer %s, lead %.1f ps from %.1f (band %s, top %.1f), region's registers %.1f to %.1f ps" \
    [get_full_name $sram_pin] [llength $pads] [join $pads {, }] $trim $lead $first_lead $band $top {*}$times]
}
puts "eco: $sram_pads SRAM clock pads"

# The shift round's delay buffers stay as they are, since this round does not see shift mode
set shift_buffers [get_cells -quiet eco_shift_hold_*]
if {[llength $shift_buffers]} {
  set_dont_touch $shift_buffers
}
puts "eco: [llength $shift_buffers] delay buffers of the shift round kept"

# Repair
# Slew is repaired here too, since a few long scan enable nets read over the Liberty limit only with routed
# parasitics (38 SE pins at 358 ps against 320 at SS in the run signoff_03_old). The margin covers sign-off's
# extraction, which read 34 pins of a 79-load net at up to 350 ps where this session's had passed them.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

# Hold, by delay buffers in front of each failing pin
# repair_timing put a scan input's hold buffer on a register output that also starts a stream's longest path,
# and that path lost 15 ps of setup (first layout of the run signoff_05_closing), since the repair reads its
# new nets by wire load. The SRAM inputs keep a wider margin, since their timing view is typical only.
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
set setup_before [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
eco_hold_buffers "eco" every_pin hold_margin 1
puts [format "eco: setup WNS at SS %.1f ps before the hold buffers" $setup_before]

# Only the nets whose pins changed or moved are routed again. Release 2.0 routed every signal net here,
# because the incremental route of stream 0's aligned_bits select (one repair buffer with 75 loads) left it
# 20.8 ps short of setup; that select is now the stream's registered run copies.
eco_route_changes "eco" $before $placed $reports/eco_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
eco_report_corners "eco" "after the round"

# A second pass with the round's own extraction
# The routed wires of the round's buffers and pads can leave a pin well below the margin that it was
# buffered to (an SDP input at 8.4 ps from 17 in a trial), and the round's resizing and reroutes can take
# hold from paths that it never buffered (u_slot_mux.beat_index[2] from +9.5 to -12.6 ps at FF in the
# first record build of release 3.0). So an SRAM input under 12 ps, or any pin under the round's margin
# less 3 ps, at either corner starts a second pass in a session of its own, since a second detailed route
# in this one crashed (checkConnectivity break). The stage's rule starts that session after this one has
# ended, so that two sessions of 13 GB never stand together.
set second $::env(FLOW_OUT)/9_eco.second
file delete $second
set sram_worst [eco_sram_hold_report "eco" "after the round"]
set worst [expr {min([sta::worst_slack_scene [sta::find_scene ss] min], [sta::worst_slack_scene [sta::find_scene ff] min]) * 1e12}]
if {$sram_worst < 12.0 || $worst < $::env(ECO_HOLD_MARGIN) - 3} {
  close [open $second w]
}
