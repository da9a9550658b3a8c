# Planned lclk arrivals, for timing before the tree is built

# Placement and its reports time lclk with the plan's arrivals at SS, without derates, so that the skew
# between the PHY row, the gates, the ungated branch and the gated regions shows. The tree replaces them.
set block [ord::get_db_block]
set plan [dict create]
foreach kind {phy gates ungated gated run_copies sram_gates gated_srams read_gates read_srams} {
  dict set plan $kind {}
}

proc clock_sink_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The SRAM clock pin behind an SRAM gate, or "" for a regional gate
proc gated_sram {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

foreach iterm [[[$block findBTerm lclk] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict lappend plan read_srams [clock_sink_pin $iterm]
  } elseif {[string match ICG* $master]} {
    set sram [gated_sram $inst]
    if {$sram ne ""} {
      dict lappend plan read_gates [clock_sink_pin $iterm]
      dict lappend plan read_srams [clock_sink_pin $sram]
      continue
    }
    dict lappend plan gates [clock_sink_pin $iterm]
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      set sink [$gated getInst]
      if {$sink eq $inst} continue
      if {[[$sink getMaster] isBlock]} {
        dict lappend plan gated_srams [clock_sink_pin $gated]
      } elseif {[string match ICG* [[$sink getMaster] getName]]} {
        dict lappend plan sram_gates [clock_sink_pin $gated]
        dict lappend plan gated_srams [clock_sink_pin [gated_sram $sink]]
      } else {
        dict lappend plan gated [clock_sink_pin $gated]
      }
    }
  } elseif {[string match u_phy_port.* [$inst getName]]} {
    dict lappend plan phy [clock_sink_pin $iterm]
  } elseif {[string match *.u_stream.run_copy* [$inst getName]] || [string match u_gate_ctl.run_gate* [$inst getName]]} {
    # The run copies sit on the ungated clock, and the tree brings them to their gated loads' arrival.
    dict lappend plan run_copies [clock_sink_pin $iterm]
  } else {
    dict lappend plan ungated [clock_sink_pin $iterm]
  }
}

foreach {kind latency} [list phy $::env(CLOCK_PLAN_PHY) gates $::env(CLOCK_PLAN_GATE) ungated $::env(CLOCK_PLAN_UNGATED) \
    gated $::env(CLOCK_PLAN_GATED) run_copies $::env(CLOCK_PLAN_GATED) sram_gates $::env(CLOCK_PLAN_SRAM_GATE) gated_srams $::env(CLOCK_PLAN_GATED_SRAM) \
    read_gates $::env(CLOCK_PLAN_READ_GATE) read_srams $::env(CLOCK_PLAN_QUEUE_READ)] {
  if {[llength [dict get $plan $kind]]} {
    set_clock_latency $latency [dict get $plan $kind]
  }
}
puts [format "clock plan: %d PHY row, %d gate, %d ungated, %d gated, %d run copy, %d SRAM gate and %d gated SRAM clock pins, %d queue read gates and SRAM clock pins" \
  [llength [dict get $plan phy]] [llength [dict get $plan gates]] [llength [dict get $plan ungated]] [llength [dict get $plan gated]] [llength [dict get $plan run_copies]] \
  [llength [dict get $plan sram_gates]] [llength [dict get $plan gated_srams]] [llength [dict get $plan read_gates]] [llength [dict get $plan read_srams]]]
