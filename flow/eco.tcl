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

# SRAM clock pins under the gates
# The tree stage pads each SRAM clock pin's own branch from placement estimates, which read that short branch
# about 30 ps later than the routed wires (run signoff_02_rebuilt), so the SRAM came out well ahead of its
# region and the skew under its gate grew. With routed parasitics, each is padded again here until it sits
# CTS_SRAM_LEAD before the earliest register of its region.
proc late_nominal {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \^\S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set found [expr {[$path arrival] * 1e12 / 1.05}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "eco: no propagated rising clock at [get_full_name $pin]"
  }
  return $found
}

proc register_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

sta::find_requireds
set sram_pads 0
set earliest_of [dict create]
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match *_clock [$buffer getName]]} continue
  set sram_pin ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$sram_pin eq ""} continue

  # The gate above the hook, through its pad buffers; the queue read clocks hang on the ungated branch and stay
  set gate ""
  set net [[$buffer findITerm A] getNet]
  while {$gate eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
    } elseif {[regexp {^BUF} $master] && [string match *_pad_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} continue
  if {![dict exists $earliest_of [$gate getName]]} {
    set pins [register_clock_pins [[$gate findITerm GCLK] getNet]]
    dict set earliest_of [$gate getName] [tcl::mathfunc::min {*}[lmap pin $pins {late_nominal $pin}]]
  }
  set earliest [dict get $earliest_of [$gate getName]]
  set target [expr {$earliest - $::env(CTS_SRAM_LEAD)}]

  set step 0
  set delay 20.0
  set previous ""
  while {1} {
    set arrival [late_nominal $sram_pin]
    if {$previous ne ""} {
      set delay [expr {max(5.0, $arrival - $previous)}]
    }
    if {$arrival >= $target - $delay / 2 || $step >= $::env(CTS_PAD_LIMIT)} break
    set previous $arrival
    incr step
    incr sram_pads
    regsub {_clock$} [$buffer getName] {} label
    insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [get_pins "[$buffer getName]/A"] \
      -buffer_name "${label}_eco_pad_$step" -net_name "${label}_eco_padded_$step"
    sta::find_requireds
  }
  puts [format "eco: SRAM clock %-52s %d pad buffers, %.1f ps, region's earliest register %.1f ps" \
    [get_full_name $sram_pin] $step $arrival $earliest]
}

# The shift round's delay buffers stay as they are, since this round does not see shift mode
set shift_buffers [get_cells -quiet eco_shift_hold_*]
if {[llength $shift_buffers]} {
  set_dont_touch $shift_buffers
}
puts "eco: [llength $shift_buffers] delay buffers of the shift round kept"

# Repair
# Slew is repaired here too, since a few long scan enable nets read over the Liberty limit only with routed
# parasitics (38 SE pins at 358 ps against 320 at SS in the run signoff_03_old).
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100

# Hold, by delay buffers in front of each failing pin
# repair_timing put a scan input's hold buffer on a register output that also starts a stream's longest path,
# and that path lost 15 ps of setup (first layout of the run signoff_05_closing), since the repair reads its
# new nets by wire load. The SRAM inputs keep a wider margin, since their timing view is typical only.
proc hold_margin {pin} {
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

eco_route_changes "eco" $before $placed $reports/eco_drc.rpt
eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
eco_report_corners "eco" "after the round"
eco_sram_hold_report "eco" "after the round"
