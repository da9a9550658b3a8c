# Lead of the gated SRAM clock pins on their regions, shared by the tree and ECO stages
# A lead is the early arrival at SS of the region's earliest register less the SRAM pin's own, as the
# trunk report reads it. Pads and the pin buffer's flavour only delay the pin, so a lead can only shrink.

# Placement estimates are renewed after each edit where the stage sets lead_refresh
proc lead_changed {} {
  if {[info exists ::lead_refresh]} {
    eval $::lead_refresh
  }
}

proc lead_arrival {pin side {corner ss}} {
  sta::find_requireds
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\^\\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "sram lead: no propagated rising clock at $corner at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Registers of a region: earliest early arrival and latest late arrival
proc lead_region {registers} {
  if {![llength $registers]} {
    error "sram lead: a region without registers"
  }
  set early [tcl::mathfunc::min {*}[lmap pin $registers {lead_arrival $pin min}]]
  set late [tcl::mathfunc::max {*}[lmap pin $registers {lead_arrival $pin max}]]
  return [list $early $late]
}

# The buffer that drives a pin; the SRAM pin's trims the last few ps
proc lead_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
        return [$other getInst]
      }
    }
  }
  return ""
}

proc lead_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  lead_changed
}

proc lead_swap {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [get_cells [$inst getName]] $master
    lead_changed
  }
}

# Pads the branch at hook (the SRAM gate's clock input) until the pin's lead is at most its top, choosing
# each pad's flavour so the lead comes nearest the aim without falling under low, then trims with the pin
# buffer's flavour. The top is the band's high end or the lead that the skew limit leaves, if smaller:
# the region's latest register less credit and skew_limit, where credit is the timer's pessimism on the
# path that the pin and the registers share. Returns the lead, the pads and the pin buffer's master.
proc lead_trim {name hook sram_pin region credit band skew_limit pad_cells trim_cells pad_limit} {
  lassign $region earliest latest
  lassign $band low aim high
  set cap [expr {$earliest - ($latest - $credit - $skew_limit)}]
  set top [expr {min($high, $cap)}]
  set aim [expr {min($aim, $top - 2.0)}]
  set hook_name [get_full_name $hook]
  set lead [expr {$earliest - [lead_arrival $sram_pin min]}]
  set step 0
  set pads {}
  while {$lead > $top && $step < $pad_limit} {
    incr step
    set pad ${name}_$step
    insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [get_pins $hook_name] \
      -buffer_name $pad -net_name ${name}_net_$step
    lead_changed
    set inst [lead_driver [get_pins $hook_name]]
    set best ""
    set best_lead ""
    foreach master $pad_cells {
      lead_swap $inst $master
      set trial [expr {$earliest - [lead_arrival $sram_pin min]}]
      if {$best eq "" || [lead_better $trial $best_lead $low $aim]} {
        set best $master
        set best_lead $trial
      }
    }
    # A pad that would take a lead in the band under it is taken out again.
    if {$best_lead < $low && $lead >= $low} {
      lead_remove $inst
      set lead [expr {$earliest - [lead_arrival $sram_pin min]}]
      break
    }
    lead_swap $inst $best
    set lead $best_lead
    lappend pads $best
  }

  set buffer [lead_driver $sram_pin]
  set trim ""
  if {$buffer ne ""} {
    set trim [[$buffer getMaster] getName]
    set trim_lead $lead
    foreach master $trim_cells {
      lead_swap $buffer $master
      set trial [expr {$earliest - [lead_arrival $sram_pin min]}]
      if {$trial <= $top && [lead_better $trial $trim_lead $low $aim]} {
        set trim $master
        set trim_lead $trial
      }
    }
    lead_swap $buffer $trim
    set lead [expr {$earliest - [lead_arrival $sram_pin min]}]
  }
  return [list $lead $pads $trim $top]
}

# A lead at or over low beats one under it, and then the nearer to the aim wins
proc lead_better {trial current low aim} {
  if {$current eq ""} {
    return 1
  }
  if {($trial >= $low) != ($current >= $low)} {
    return [expr {$trial >= $low}]
  }
  if {$trial < $low} {
    return [expr {$trial > $current}]
  }
  return [expr {abs($trial - $aim) < abs($current - $aim)}]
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

# Hold before routing at the gated SRAM clock pins
# The ECO round pads each gated SRAM pin into its band on routed parasitics, and that takes hold from every
# input of the SRAM after routing. Before routing, each pin gets a hold uncertainty of the delay that padding
# it from its present lead to the late end of its band would add at FF, with the SRAM inputs' wider margin
# (extra) on top. The pad's delay at FF is taken in proportion to the pin's clock arrival at the two corners.
proc sram_hold_projection {prefix extra} {
  set block [ord::get_db_block]
  set pins 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sram_pin [sram_below [[$inst findITerm GCLK] getNet]]
    if {$sram_pin eq ""} continue
    set region ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $region eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set region $driver
      } elseif {[string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    # The queue read gates hang on the ungated branch and are not padded.
    if {$region eq ""} continue
    set name [get_full_name $sram_pin]
    set band [expr {[string match u_sdp* $name] ? $::env(ECO_SDP_LEAD) : $::env(ECO_SRAM_LEAD)}]
    set earliest [lindex [lead_region [register_clock_pins [[$region findITerm GCLK] getNet]]] 0]
    set arrival_ss [lead_arrival $sram_pin min ss]
    set arrival_ff [lead_arrival $sram_pin min ff]
    set shift_ss [expr {max(0.0, $earliest - $arrival_ss - [lindex $band 0])}]
    set shift_ff [expr {$shift_ss * $arrival_ff / $arrival_ss}]
    # A pin's uncertainty replaces the clock's own, which is read here from the change that a zero makes.
    # The queue SRAMs' write inputs are the w* pins, checked against wclk.
    set prefix_of_inputs [expr {[string match */wclk $name] ? "w" : ""}]
    set inputs {}
    foreach iterm [[[sta::sta_to_db_pin $sram_pin] getInst] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && [string match $prefix_of_inputs* [$mterm getName]]} {
        lappend inputs [get_pins "[[$iterm getInst] getName]/[$mterm getName]"]
      }
    }
    # It replaces the setup uncertainty too, which is read and set back the same way.
    set before [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $inputs] 0] slack]
    set setup_before [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $inputs] 0] slack]
    set_clock_uncertainty -hold 0 $sram_pin
    set_clock_uncertainty -setup 0 $sram_pin
    set clock_own [expr {[get_property [lindex [find_timing_paths -path_delay min -corner ff -to $inputs] 0] slack] - $before}]
    set setup_own [expr {[get_property [lindex [find_timing_paths -path_delay max -corner ss -to $inputs] 0] slack] - $setup_before}]
    set_clock_uncertainty -hold [expr {$clock_own + $shift_ff + $extra}] $sram_pin
    set_clock_uncertainty -setup $setup_own $sram_pin
    lappend ::sram_projected $sram_pin
    incr pins
    puts [format "%s: SRAM clock %-52s lead %.1f ps at SS, held as %.1f ps later at FF with %.1f ps of margin over the clock's %.1f ps" \
      $prefix $name [expr {$earliest - $arrival_ss}] $shift_ff $extra $clock_own]
  }
  if {$pins != 9} {
    error "$prefix: $pins gated SRAM clock pins found, not 9"
  }
}

proc sram_hold_projection_clear {} {
  foreach pin $::sram_projected {
    unset_clock_uncertainty -setup -hold $pin
  }
  set ::sram_projected {}
}
