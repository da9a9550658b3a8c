# Lead pass of the functional ECO round on the routed mstg, on the round's own database and extraction
# The round pads each gated SRAM clock pin into its band while the pads' nets have no routed parasitics
# yet, so their delay reads short: in the development build of release 3.0 the SDP pin stood at +5.3 ps by
# the round's figure and at -2.9 ps in the trunk report on the routed layout, under its floor of 0. Here
# each gated pin's lead is read again on this extraction, as the trunk report reads it, and a pin outside
# its band is brought in by the flavours of the buffers on its branch (pads among SRAM_PAD_CELLS, the pin
# buffer among SRAM_TRIM_CELLS). A flavour has the same footprint and pins, so no wire is routed again.
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] sram_lead.tcl]

eco_read_stage $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef $::env(FLOW_SDC)
sta::find_requireds

# The buffers between a regional gate and its SRAM pin whose flavour may change, each with its list: every
# buffer on the way that drives that branch alone and is one of the pad or pin-buffer cells. The SRAM's
# own gate is passed through. A cell other than a buffer or an ICG on the way stops the pass.
proc lead_branch {sram_pin region pad_cells trim_cells} {
  set branch {}
  set net [[sta::sta_to_db_pin $sram_pin] getNet]
  set driver ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $region} break
    set master [[$driver getMaster] getName]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $master]} {
      error "eco lead: [$driver getName] ($master) on the branch of [get_full_name $sram_pin]"
    }
    if {$loads == 1 && $master in $pad_cells} {
      lappend branch [list $driver $pad_cells]
    } elseif {$loads == 1 && $master in $trim_cells} {
      lappend branch [list $driver $trim_cells]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne $region} {
    error "eco lead: the branch of [get_full_name $sram_pin] does not end at its regional gate"
  }
  return $branch
}

# Worst slack of the SRAM's own paths: hold at FF and setup at SS into its inputs, hold at FF from it
proc lead_guard {inst prefix} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && [$mterm getSigType] eq "SIGNAL" && [string match $prefix* [$mterm getName]]} {
      lappend inputs [get_pins "[$inst getName]/[$mterm getName]"]
    }
  }
  set figures {}
  foreach {delay corner} {min ff max ss} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $inputs] 0]
    lappend figures [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
  }
  set path [lindex [find_timing_paths -path_delay min -corner ff -from [get_cells [$inst getName]]] 0]
  lappend figures [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
  return $figures
}

# A set of flavours is admissible when no guard figure falls under the smaller of its value before the
# pass and its floor
proc lead_admissible {figures before floors} {
  foreach figure $figures first $before floor $floors {
    if {$figure < min($first, $floor)} {
      return 0
    }
  }
  return 1
}

eco_report_corners "eco lead" "before the pass"
set pins 0
set swaps 0
set outside 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sram_pin [sram_below [[$inst findITerm GCLK] getNet]]
  if {$sram_pin eq ""} continue
  # The regional gate above the SRAM's own gate; the queue read gates hang on the multiplexer branch
  set region [eco_sram_branch_root [$inst findITerm CLK]]
  if {$region eq "multiplexer"} continue
  incr pins
  set name [get_full_name $sram_pin]
  lassign [expr {[string match u_sdp* $name] ? $::env(ECO_SDP_LEAD) : $::env(ECO_SRAM_LEAD)}] low aim high
  lassign [lead_region [register_clock_pins [[$region findITerm GCLK] getNet]]] earliest latest
  set gclk [get_pins [$region getName]/GCLK]
  set credit [expr {[lead_arrival $gclk max] - [lead_arrival $gclk min]}]
  set cap [expr {$earliest - ($latest - $credit - $::env(SRAM_LEAD_SKEW))}]
  set top [expr {min($high, $cap)}]
  set aim [expr {min($aim, $top - 2.0)}]
  set lead [expr {$earliest - [lead_arrival $sram_pin min]}]
  set first $lead
  if {$lead >= $low && $lead <= $top} {
    puts [format "eco lead: SRAM clock %-52s lead %.1f ps, in its band (%s to %.1f)" $name $lead $low $top]
    continue
  }
  set macro [[sta::sta_to_db_pin $sram_pin] getInst]
  set prefix [expr {[string match */wclk $name] ? "w" : ""}]
  set before [lead_guard $macro $prefix]
  # Slacks read in ps: SRAM input hold 12 ps as the round's second pass takes it, the round's setup and hold margins
  set floors [list 12.0 $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  set branch [lead_branch $sram_pin $region $::env(SRAM_PAD_CELLS) $::env(SRAM_TRIM_CELLS)]
  # One buffer's flavour at a time, the change that brings the lead nearest its band (then its aim) first,
  # until no change helps
  set changed 1
  while {$changed} {
    set changed 0
    set best ""
    foreach entry $branch {
      lassign $entry buffer cells
      set current [[$buffer getMaster] getName]
      foreach master $cells {
        if {$master eq $current} continue
        lead_swap $buffer $master
        set trial [expr {$earliest - [lead_arrival $sram_pin min]}]
        if {$trial <= $top && [lead_better $trial $lead $low $aim] && [lead_admissible [lead_guard $macro $prefix] $before $floors]} {
          if {$best eq "" || [lead_better $trial [lindex $best 2] $low $aim]} {
            set best [list $buffer $master $trial]
          }
        }
        lead_swap $buffer $current
      }
    }
    if {$best ne ""} {
      lassign $best buffer master lead
      puts [format "eco lead: %s %s to %s, lead %.1f ps" [$buffer getName] [[$buffer getMaster] getName] $master $lead]
      lead_swap $buffer $master
      incr swaps
      set changed 1
    }
  }
  set lead [expr {$earliest - [lead_arrival $sram_pin min]}]
  set verdict [expr {$lead >= $low && $lead <= $top ? "in its band" : "still outside its band"}]
  if {$verdict ne "in its band"} {
    incr outside
  }
  puts [format "eco lead: SRAM clock %-52s lead %.1f ps from %.1f, %s (%s to %.1f), %d buffers on its branch" \
    $name $lead $first $verdict $low $top [llength $branch]]
}
if {$pins != 9} {
  error "eco lead: $pins gated SRAM clock pins found, not 9"
}
puts "eco lead: $swaps flavours changed, $outside pins outside their band"
if {$swaps} {
  eco_write_and_extract $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef
}
eco_report_corners "eco lead" "after the pass"
eco_sram_hold_report "eco lead" "after the pass"
