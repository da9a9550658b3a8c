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
    lappend worsts $worst
  }
  return [tcl::mathfunc::min {*}$worsts]
}

# Hold by delay buffers
# Each pin under its hold margin gets a chain of delay buffers in front of it alone, so no other load of its
# driver is delayed. The chain is sized from the deficit at each corner with a buffer's delay taken low,
# because a net whose pins change loses its routed parasitics until it is routed again, and the timer would
# read the old wire as gone. With a setup check, a pin takes only as many buffers as its setup slack at SS
# covers with a buffer's delay taken high, since nothing repairs setup after these buffers.
# accept: a command prefix that gets the path and returns 1 for a pin that this round repairs
# margin_of: a command prefix that gets the pin and returns its hold margin in ps
proc eco_hold_buffers {prefix accept margin_of check_setup} {
  set label [string map {" " _} $prefix]
  set needed [dict create]
  set widest [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_SHIFT_HOLD_MARGIN), $::env(ECO_SRAM_HOLD_MARGIN))}]
  foreach corner {ss ff} {
    set delay [expr {$corner eq "ss" ? $::env(ECO_HOLD_BUFFER_SS) : $::env(ECO_HOLD_BUFFER_FF)}]
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $widest \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      # An output port takes its delay buffers on the net that drives it.
      set port ""
      if {$iterm eq "" || $iterm eq "NULL"} {
        set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} continue
        set margin [{*}$margin_of $pin]
      } elseif {![{*}$accept $path]} {
        continue
      } else {
        set margin [{*}$margin_of $pin]
      }
      set slack [get_property $path slack]
      if {$slack >= $margin} continue
      set count [expr {int(ceil(($margin - $slack) / $delay))}]
      set name [get_full_name $pin]
      if {![dict exists $needed $name] || [lindex [dict get $needed $name] 1] < $count} {
        dict set needed $name [list $pin $count $port]
      }
    }
  }

  set added 0
  set held 0
  dict for {name entry} $needed {
    lassign $entry pin count port
    if {$check_setup} {
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $pin] 0] slack]
      set room [expr {max(0, int(floor(($setup - $::env(ECO_SETUP_MARGIN)) / $::env(ECO_HOLD_BUFFER_SETUP_SS))))}]
      if {$room < $count} {
        puts [format "%s: %s needs %d delay buffers, and its setup slack at SS (%.1f ps) takes %d" \
          $prefix $name $count $setup $room]
        set count $room
        incr held
      }
    }
    for {set step 0} {$step < $count} {incr step} {
      incr added
      if {$port ne ""} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets [[$port getNet] getName]] \
          -buffer_name ${label}_hold_$added -net_name ${label}_hold_net_$added
      } else {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
          -buffer_name ${label}_hold_$added -net_name ${label}_hold_net_$added
      }
    }
  }
  puts "$prefix: $added delay buffers in front of [dict size $needed] pins, $held pins held back by setup"
  return $added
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
# routed again. With every set, each signal net is routed again from the start.
proc eco_route_changes {prefix before placed report {every 0}} {
  set block [ord::get_db_block]
  set changed_cells 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed_cells
    }
  }
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  detailed_placement
  # Cells locked before the round, such as the revision pairs, stay locked.
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [eco_connections]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched [expr {$every || ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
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

  # The router can stop on a pin without an access point (DRT-1231) on a cell that the round did not
  # touch, whose neighbours moved. The nets of that cell are then routed again too, for up to three cells,
  # and only after that every signal net, which left 33 violations in a trial.
  if {$rerouted} {
    pin_access
    set retries 0
    while {1} {
      utl::redirectStringBegin
      set failed [catch {detailed_route -output_drc $report -verbose 1} message]
      set text [utl::redirectStringEnd]
      puts -nonewline $text
      if {!$failed} break
      if {![string match *DRT-1231* "$message $text"]} {
        error $message
      }
      set name ""
      regexp {Pin (\S+)/[^/ ]+ does not have access point} "$message\n$text" -> name
      set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
      if {$inst eq "NULL" || [incr retries] > 3} {
        puts "$prefix: the incremental route stopped on a pin without an access point ([expr {$name eq "" ? "no pin named" : $name}]), so every signal net is routed again"
        foreach net [$block getNets] {
          if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        detailed_route -output_drc $report -verbose 1
        break
      }
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      puts "$prefix: the incremental route stopped on $name without an access point, its $nets nets are routed again"
      pin_access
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

# The regional gate above an SRAM clock branch's hook, through pad buffers and the tree stage's repeaters.
# A branch on the multiplexer branch gives "multiplexer". Anything else stops the round with the branch
# named, since a branch that is not padded must not pass unseen.
proc eco_sram_branch_root {input} {
  set net [$input getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {[$driver getName] eq "clock_mux"} {
      return multiplexer
    }
    if {![regexp {^BUF} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  error "eco: the SRAM clock branch at [[$input getInst] getName]/[[$input getMTerm] getName] hangs below\
    [$net getName], which no regional gate or multiplexer branch drives through buffers"
}
