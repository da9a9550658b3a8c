# Procedures shared by the ECO rounds on the routed mstg
source [file join [file dirname [info script]] common.tcl]

# Libraries at SS and FF, the SRAMs' typical view at both
proc eco_read_libraries {} {
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners ss ff
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(BACKEND_FAST_LIBS) {
    read_liberty -corner ff $lib
  }
}

# The routed database with its own extraction at both corners, and one mode's repair constraints
proc eco_read_stage {odb spef sdc} {
  eco_read_libraries
  read_db $odb
  # Parasitics come before the constraints, as at sign-off, so that the port budgets pick their reference
  # register from routed latencies.
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
}

proc eco_report_corners {prefix stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $prefix $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Clock pins and data inputs of the SRAMs
proc eco_sram_pins {} {
  set clocks {}
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [get_pins "[$inst getName]/[$mterm getName]"]
      if {[$mterm getSigType] eq "CLOCK"} {
        lappend clocks $pin
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $pin
      }
    }
  }
  if {![llength $clocks] || ![llength $inputs]} {
    error "eco: no SRAM clock or input pins found"
  }
  return [list $clocks $inputs]
}

# Hold margin at the SRAM inputs
# The SRAMs have a typical view only, so their inputs keep more hold slack than the rest. A clock
# uncertainty on a pin replaces the clock's own, for setup as well as hold, so the pins get lclk's setup
# uncertainty unchanged and its hold uncertainty plus the difference between the two margins. Both are
# read from the mode's own constraint file, which the repair constraints source.
proc eco_sram_hold_uncertainty {sdc sram_margin margin} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) } $text -> hold] ||
      ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks lclk\]} $text -> setup]} {
    error "eco: no lclk setup or hold uncertainty in $sdc"
  }
  lassign [eco_sram_pins] clocks inputs
  set_clock_uncertainty -setup $setup $clocks
  set_clock_uncertainty -hold [expr {$hold + $sram_margin - $margin}] $clocks
  puts [format "eco: hold uncertainty %.1f ps at %d SRAM clock pins (%.1f ps elsewhere), setup %.2f ps as lclk's" \
    [expr {$hold + $sram_margin - $margin}] [llength $clocks] $hold $setup]
}

# Reports after the repair see the constraints' own uncertainty again
proc eco_sram_hold_uncertainty_off {} {
  lassign [eco_sram_pins] clocks inputs
  unset_clock_uncertainty -setup -hold $clocks
}

proc eco_sram_hold_report {prefix stage} {
  lassign [eco_sram_pins] clocks inputs
  foreach corner {ss ff} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      error "eco: no timed path into an SRAM input at $corner"
    }
    puts [format "%s: %s %s SRAM input hold WNS %.1f ps at %s" $prefix $stage $corner $worst $worst_pin]
  }
}

# Snapshot of every net's pins and every cell's master and place, before a round
proc eco_connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc eco_placement {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Legalization and routing of what a round changed
# Only new and resized cells move in legalization, so the rest of the routing stays valid. Wires of every
# net whose pins changed or moved are removed, so the router connects them afresh. Pin access is computed
# again first, since new, resized or moved cells have no access points yet and the router stops on such a
# pin (DRT-1231). If it still stops, every signal wire is dropped, the guides are kept, and the block is
# routed again.
proc eco_route_changes {prefix before placed report} {
  set block [ord::get_db_block]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr changed_cells
    }
  }
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set after [eco_connections]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set was [dict get $placed [$inst getName]]
        if {[lindex $was 1] ne [$inst getLocation] || [lindex $was 2] ne [$inst getOrient]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt
  puts "$prefix: $changed_cells cells added or resized, $rerouted nets to route again"

  if {$rerouted} {
    pin_access
    if {[catch {detailed_route -output_drc $report -verbose 1} message]} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      puts "$prefix: the incremental route stopped on a pin without an access point, so every signal net is routed again"
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc $report -verbose 1
    }
    if {![design_is_routed]} {
      error "$prefix: some nets are not routed"
    }
    set violations 0
    if {[file exists $report]} {
      set file [open $report]
      foreach line [split [read $file] "\n"] {
        if {[string match "*violation type:*" $line]} {
          incr violations
        }
      }
      close $file
    }
    puts "$prefix: detailed route left $violations violations"
  }
  check_placement -verbose
  global_connect
  check_supplies
  return $rerouted
}

# Database first, then the extraction, which drops the router's patches from the database in memory.
# The database takes its name last, so that it never stands beside an older extraction.
proc eco_write_and_extract {odb spef} {
  write_db $odb.partial
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef.partial
  file rename -force $spef.partial $spef
  file rename -force $odb.partial $odb
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
