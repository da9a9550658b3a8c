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
# The tree stage pads each SRAM's own branch from placement estimates, which read that branch about 30 ps
# later than the routed wires (run signoff_02_rebuilt), so the SRAM came out ahead of its target and the
# skew under its gate grew. With routed parasitics, each is padded again here to the tree stage's rule:
# CTS_SRAM_SKEW with the derates below the region's latest register, no later than its earliest.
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
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# The SRAM clock pin below a net, through the leaf buffer and any repeaters of the tree stage
proc sram_below {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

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
set window_of [dict create]
foreach hook [sram_hooks] {
  lassign $hook input sram_pin label

  # The queue read clocks hang on the ungated branch and stay as the tree stage left them
  set gate [eco_sram_branch_root $input]
  if {$gate eq "multiplexer"} {
    puts [format "eco: SRAM clock %-52s on the multiplexer branch, not padded" [get_full_name $sram_pin]]
    continue
  }
  if {![dict exists $window_of [$gate getName]]} {
    set arrivals [lmap pin [register_clock_pins [[$gate findITerm GCLK] getNet]] {late_nominal $pin}]
    dict set window_of [$gate getName] [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  lassign [dict get $window_of [$gate getName]] earliest latest
  set credit [expr {0.1 * [late_nominal [get_pins [$gate getName]/GCLK]]}]
  set skewed [expr {(1.05 * $latest - $::env(CTS_SRAM_SKEW) - $credit) / 0.95}]
  set target [expr {min($earliest, max($::env(CTS_PLAN_GATED_SRAM), $skewed))}]

  set step 0
  while {1} {
    set arrival [late_nominal $sram_pin]
    if {$arrival >= $target || $step >= $::env(CTS_PAD_LIMIT)} break
    incr step
    incr sram_pads
    insert_buffer -buffer_cell $::env(CTS_SRAM_PAD_BUFFER) -load_pins [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"] \
      -buffer_name "${label}_eco_pad_$step" -net_name "${label}_eco_padded_$step"
    sta::find_requireds
  }
  puts [format "eco: SRAM clock %-52s %d pad buffers, %.1f ps (target %.1f), region's registers %.1f to %.1f ps" \
    [get_full_name $sram_pin] $step $arrival $target $earliest $latest]
}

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

# SRAM inputs again with the round's own extraction
# The routed wires of the round's buffers and pads can make an SRAM input's hold come out well below the
# margin that it was buffered to (17 to 8.4 ps at an SDP input in a trial), so an SRAM input under 12 ps
# at either corner is buffered once more in a session of its own, since a second detailed route in this
# one crashed (checkConnectivity break). The stage's rule starts that session after this one has ended, so
# that two sessions of 13 GB never stand together.
set second $::env(FLOW_OUT)/9_eco.second
file delete $second
if {[eco_sram_hold_report "eco" "after the round"] < 12.0} {
  close [open $second w]
}
