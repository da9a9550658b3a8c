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
# output that also drives a functional path (19 ps of functional setup lost in a trial). Buffers go in front
# of the failing pin instead, and only where shift mode alone times the path: from a port, or between
# registers of two functional clocks. A path within one functional clock has the same hold in both modes,
# and the functional round repairs it with its setup in view. SRAM inputs are the functional round's too.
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

proc shift_only {path} {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start eq "" || $start eq "NULL"} {
    return 1
  }
  set launch [clock_port [[$start getInst] findITerm CLK]]
  set capture [clock_port [[$iterm getInst] findITerm CLK]]
  return [expr {$launch eq "" || $launch ne $capture}]
}

proc shift_margin {pin} {
  return $::env(ECO_SHIFT_HOLD_MARGIN)
}

eco_hold_buffers "eco shift" shift_only shift_margin 0

eco_route_changes "eco shift" $before $placed $reports/eco_shift_drc.rpt

# A net named like a cell, which a Verilog netlist cannot hold beside the cell and which gets no parasitics
# in the SPEF, takes a suffix here, before the extraction that the later stages read. The tree stage names
# its repeaters' nets apart, so none is expected.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco shift: $renamed nets named like a cell renamed"
eco_write_and_extract $::env(FLOW_OUT)/8_shift.odb $::env(FLOW_OUT)/8_shift.spef
eco_report_corners "eco shift" "after the round"
report_checks -path_delay min -corner ff -group_path_count 5 -format end
