# Lead of the gated SRAM clock pins on their regions, shared by the tree and ECO stages
# A lead is the early arrival at SS of the region's earliest register less the SRAM pin's own, as the
# trunk report reads it. Pads and the pin buffer's flavour only delay the pin, so a lead can only shrink.

# Placement estimates are renewed after each edit where the stage sets lead_refresh
proc lead_changed {} {
  if {[info exists ::lead_refresh]} {
    eval $::lead_refresh
  }
}

proc lead_arrival {pin side} {
  sta::find_requireds
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \^\S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "sram lead: no propagated rising clock at SS at [get_full_name $pin]"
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
