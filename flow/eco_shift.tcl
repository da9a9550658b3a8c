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
# output that also drives a functional path (19 ps of functional setup lost in a trial). A buffer goes in
# front of the failing pin instead, and only where shift mode alone times the path: from a port, or
# between registers of two functional clocks. A path within one functional clock has the same hold in
# both modes, and the functional round repairs it with its setup in view. SRAM inputs are the functional
# round's too, and ports get no buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$driver getITerms] {if {![$pin isInputSignal]} continue; set pin}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A buffer's own delay is taken from the settings, not from the timer, because a net whose pins change
# loses its routed parasitics until it is routed again, so the timer would read the old wire as gone.
set margin $::env(ECO_HOLD_MARGIN)
set needed [dict create]
set within 0
foreach corner {ss ff} {
  set delay [expr {$corner eq "ss" ? $::env(ECO_SHIFT_BUFFER_DELAY_SS) : $::env(ECO_SHIFT_BUFFER_DELAY_FF)}]
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start ne "" && $start ne "NULL"} {
      set launch [clock_port [[$start getInst] findITerm CLK]]
      set capture [clock_port [[$iterm getInst] findITerm CLK]]
      if {$launch ne "" && $launch eq $capture} {
        incr within
        continue
      }
    }
    set count [expr {int(ceil(($margin - [get_property $path slack]) / $delay))}]
    set name [get_full_name $pin]
    if {![dict exists $needed $name] || [lindex [dict get $needed $name] 1] < $count} {
      dict set needed $name [list $pin $count]
    }
  }
}
set added 0
dict for {name entry} $needed {
  lassign $entry pin count
  for {set step 0} {$step < $count} {incr step} {
    incr added
    insert_buffer -buffer_cell $::env(ECO_SHIFT_HOLD_BUFFER) -load_pins $pin \
      -buffer_name eco_shift_hold_$added -net_name eco_shift_hold_net_$added
  }
  puts "eco shift: $count delay buffers in front of $name"
}
puts "eco shift: [dict size $needed] pins under the margin, $within paths within one clock left to the functional round"
puts "eco shift: $added delay buffers added"

eco_route_changes "eco shift" $before $placed $reports/eco_shift_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/8_shift.odb $::env(FLOW_OUT)/8_shift.spef
eco_report_corners "eco shift" "after the round"
report_checks -path_delay min -corner ff -group_path_count 5 -format end
