# Slow clock nets of the built trees, mended where their wires are long
# The tree builder moves each listed net's driver to the middle of its H-tree and hangs each sink on the
# leaf of its region however far that is, and the hand-built nets above and below its trees run as far as
# what they reach. A net is slow where the estimated slew at one of its loads is over the tree's aim
# (CTS_MAX_SLEW), or over CTS_REACH_SLEW on the tree builder's own nets, whose routed slews came out up to
# 23% over the estimate. A reach buffer on a hand-built PHY leaf delays its far registers (the PHY row
# reached 150 ps at 38 ps there), so those keep the aim. CTS_REACH um is how far a load may lie from its
# driver.

set reach_block [ord::get_db_block]
set reach_dbu [$reach_block getDbUnitsPerMicron]
set reach [expr {round($::env(CTS_REACH) * $reach_dbu)}]
set reach_master [[ord::get_db] findMaster $::env(CTS_BRANCH_BUFFER)]
set reach_row [[[lindex [$reach_block getRows] 0] getSite] getHeight]
set reach_core [$reach_block getCoreArea]

proc reach_um {value} {
  return [format %.1f [expr {$value / double($::reach_dbu)}]]
}

proc reach_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of a pin's cell, of an SRAM's pin or of a port's pin
# The SRAMs have their pins on one edge, up to 30 um from their centres.
proc reach_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } elseif {[[[$term getInst] getMaster] isBlock]} {
    return [lrange [$term getAvgXY] 1 2]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc reach_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reach_farthest {from loads} {
  set far 0
  foreach iterm $loads {
    set far [expr {max($far, [reach_distance $from [reach_point $iterm]])}]
  }
  return $far
}

# A load's reach, shortened in proportion where its pin is heavier than the buffer's input, since the
# wire's resistance then charges more. An SRAM's clock pin (25 fF) must be driven from beside it.
set reach_input [get_property [lindex [get_lib_pins */$::env(CTS_BRANCH_BUFFER)/A] 0] capacitance]
set reach_limits [dict create]
proc reach_limit {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::reach_limits $key]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    set load [expr {$port eq "" ? $::reach_input : max([get_property $port capacitance], $::reach_input)}]
    dict set ::reach_limits $key [expr {round($::reach * $::reach_input / $load)}]
  }
  return [dict get $::reach_limits $key]
}

# SRAMs and their halos can hold no buffer, so a point inside one moves to the nearest edge outside it.
set reach_keepouts {}
foreach reach_sram [$reach_block getInsts] {
  if {![[$reach_sram getMaster] isBlock]} continue
  set reach_box [$reach_sram getBBox]
  set reach_margin [expr {round(1.5 * $reach_dbu)}]
  lappend reach_keepouts [list [expr {[$reach_box xMin] - $reach_margin}] [expr {[$reach_box yMin] - $reach_margin}] \
    [expr {[$reach_box xMax] + $reach_margin}] [expr {[$reach_box yMax] + $reach_margin}]]
}

proc reach_legal {point} {
  lassign $point x y
  foreach box $::reach_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
  }
  set x [expr {min(max($x, [$::reach_core xMin]), [$::reach_core xMax])}]
  set y [expr {min(max($y, [$::reach_core yMin]), [$::reach_core yMax] - $::reach_row)}]
  return [list $x $y]
}

# A buffer centred near point, driven by net, with the given loads moved to its own new net
proc reach_buffer {net point loads} {
  while {[$::reach_block findInst clock_reach_[incr ::reach_index]] ne "NULL"} {}
  set name clock_reach_$::reach_index
  set inst [odb::dbInst_create $::reach_block $::reach_master $name]
  lassign [reach_legal $point] x y
  set x [expr {$x - [$::reach_master getWidth] / 2}]
  set y [expr {$y - ($y - [$::reach_core yMin]) % $::reach_row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  # The net takes a name of its own, since a net named like its cell gets no parasitics in the SPEF.
  set driven [odb::dbNet_create $::reach_block ${name}_net]
  $driven setSigType CLOCK
  [$inst findITerm Y] connect $driven
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  return $driven
}

proc reach_passes {inst} {
  set cell [[get_cells [$inst getName]] liberty_cell]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {[string match ICG* [[$inst getMaster] getName]] || ($cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]))}]
}

# Tree nets from each clock's source port, through buffers, inverters and gates
proc reach_nets {} {
  set nets {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$::reach_block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] 0]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend nets [list $net $depth]
    foreach iterm [reach_loads $net] {
      set inst [$iterm getInst]
      if {![reach_passes $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $nets
}

proc reach_centre {loads} {
  set xs [lmap iterm $loads {lindex [reach_point $iterm] 0}]
  set ys [lmap iterm $loads {lindex [reach_point $iterm] 1}]
  return [list [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
    [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
}

proc reach_name {driver} {
  if {[string match *dbBTerm* $driver]} {
    return "port [$driver getName]"
  }
  return [[$driver getInst] getName]
}

# The steps run in a procedure, so that their names stay out of the flow script that sources this one.
proc reach_mend {} {
  global reach reach_core reach_row
  set reach_moved 0
  set reach_resized 0
  set reach_added 0

  # Three rounds at most, each on a fresh estimate, and the nets left slow listed after them
  # The delays are found again in full first: read pin by pin after the edits, the timer gave slews of
  # the nets as they were before them.
  set round 0
  set changes 1
  while {1} {
    estimate_parasitics -placement
    sta::find_delays
    set slow {}
    foreach entry [reach_nets] {
      set net [lindex $entry 0]
      if {[reach_driver $net] eq ""} continue
      set worst ""
      set limit [expr {[string match clknet_* [$net getName]] ? $::env(CTS_REACH_SLEW) : $::env(CTS_MAX_SLEW)}]
      foreach iterm [reach_loads $net] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $limit && ($worst eq "" || $slew > [lindex $worst 1])} {
          set worst [list [get_full_name $pin] $slew]
        }
      }
      if {$worst ne ""} {
        lappend slow [concat $entry $worst]
      }
    }
    if {![llength $slow] || !$changes || $round == 3} break
    incr round
    set changes 0
    puts "cts reach: round $round, [llength $slow] slow nets"
    set mended [dict create]

    # Drivers moved, deepest nets first
    # A buffer moves to the middle of its loads only where all of them and its own driver then lie within
    # reach, and only below another buffer, since a gate or a port is too weak to drive the longer wire.
    foreach entry [lsort -integer -decreasing -index 1 $slow] {
      set net [lindex $entry 0]
      set driver [reach_driver $net]
      set loads [reach_loads $net]
      if {[string match *dbBTerm* $driver] || ![llength $loads]} continue
      set inst [$driver getInst]
      set cell [[get_cells [$inst getName]] liberty_cell]
      if {$cell eq "NULL" || ![$cell is_buffer] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set from [reach_point $driver]
      set before [reach_farthest $from $loads]
      if {$before <= $reach} continue
      set xs [lmap iterm $loads {lindex [reach_point $iterm] 0}]
      set ys [lmap iterm $loads {lindex [reach_point $iterm] 1}]
      set middle [reach_legal [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
      set after [reach_farthest $middle $loads]
      set above [reach_driver [[$inst findITerm A] getNet]]
      if {$after > $reach || $above eq "" || [string match *dbBTerm* $above]} continue
      set above_cell [[get_cells [[$above getInst] getName]] liberty_cell]
      if {$above_cell eq "NULL" || ![$above_cell is_buffer]} continue
      if {[reach_distance [reach_point $above] $middle] > $reach} continue
      $inst setLocation [expr {[lindex $middle 0] - [[$inst getBBox] getDX] / 2}] \
        [expr {[lindex $middle 1] - ([lindex $middle 1] - [$reach_core yMin]) % $reach_row}]
      incr reach_moved
      incr changes
      dict set mended $net 1
      puts [format "cts reach: %s: %s moved from (%s, %s) to (%s, %s) um, farthest load %s um, was %s um" [$net getName] \
        [$inst getName] [reach_um [lindex $from 0]] [reach_um [lindex $from 1]] [reach_um [lindex $middle 0]] \
        [reach_um [lindex $middle 1]] [reach_um $after] [reach_um $before]]
    }

    # Drivers upsized
    # A buffer whose loads all lie within half as far again as the reach takes the larger master
    # CTS_REACH_BUFFER in place of another stage, since a stage added below a gate makes its subtree late
    # against the rest of the region (86.9 ps of skew under the SDP gate in a run that split such nets).
    foreach entry $slow {
      set net [lindex $entry 0]
      if {[dict exists $mended $net]} continue
      set driver [reach_driver $net]
      if {[string match *dbBTerm* $driver]} continue
      set inst [$driver getInst]
      set cell [[get_cells [$inst getName]] liberty_cell]
      if {$cell eq "NULL" || ![$cell is_buffer] || [[$inst getMaster] getName] eq $::env(CTS_REACH_BUFFER)} continue
      set farthest [reach_farthest [reach_point $driver] [reach_loads $net]]
      if {$farthest > 1.5 * $reach} continue
      set was [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $::env(CTS_REACH_BUFFER)]
      incr reach_resized
      incr changes
      dict set mended $net 1
      puts [format "cts reach: %s: %s from %s to %s, farthest load %s um" [$net getName] [$inst getName] $was \
        $::env(CTS_REACH_BUFFER) [reach_um $farthest]]
    }

    # Buffers for far loads
    # The loads beyond reach are taken in groups around the farthest one left, each group within half the
    # reach of its first member, and a heavy pin alone. A group's buffer starts at the group's centre and
    # slides towards the driver while every member stays within half the reach, and repeaters lie on a
    # straight line from the driver.
    # A group of one needs only the repeaters up to it, and a heavy pin gets its buffer right beside it.
    foreach entry $slow {
      set net [lindex $entry 0]
      if {[dict exists $mended $net]} continue
      set driver [reach_driver $net]
      set from [reach_point $driver]
      set far {}
      foreach iterm [reach_loads $net] {
        set distance [reach_distance $from [reach_point $iterm]]
        if {$distance > [reach_limit $iterm]} {
          lappend far [list $distance $iterm]
        }
      }
      set far [lmap item [lsort -integer -decreasing -index 0 $far] {lindex $item 1}]
      if {[llength $far]} {
        dict set mended $net 1
      }
      while {[llength $far]} {
        set seed [reach_point [lindex $far 0]]
        set heavy [expr {[reach_limit [lindex $far 0]] < $reach}]
        set group {}
        set rest {}
        foreach iterm $far {
          if {($iterm eq [lindex $far 0] || !$heavy) && [reach_distance $seed [reach_point $iterm]] <= $reach / 2} {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set far $rest
        set place [reach_centre $group]
        lassign $from x0 y0
        lassign $place x1 y1
        for {set step 1} {$step <= 16} {incr step} {
          set point [list [expr {$x1 + ($x0 - $x1) * $step / 16}] [expr {$y1 + ($y0 - $y1) * $step / 16}]]
          if {[reach_farthest $point $group] > $reach / 2} break
          set place $point
        }
        set single [expr {[llength $group] == 1 && !$heavy}]
        if {[llength $group] == 1} {
          set place [reach_point [lindex $group 0]]
        }
        set distance [reach_distance $from $place]
        set steps [expr {max(1, int(ceil(double($distance) / $reach)))}]
        set last [expr {$single ? $steps - 1 : $steps}]
        set feed $net
        set names {}
        lassign $place x1 y1
        for {set step 1} {$step <= $last} {incr step} {
          set point [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
          set feed [reach_buffer $feed $point [expr {$step == $last ? $group : {}}]]
          lappend names [$feed getName]
          incr reach_added
          incr changes
        }
        puts [format "cts reach: %s: %d loads at %s um from %s, %d buffers (%s) to (%s, %s) um" [$net getName] \
          [llength $group] [reach_um $distance] [reach_name $driver] [llength $names] [join $names ", "] \
          [reach_um [lindex $place 0]] [reach_um [lindex $place 1]]]
      }
    }

    # Halves of slow nets within reach
    # A net that is slow with every load within reach but four loads or more on a wire longer than a quarter
    # of the reach carries too much wire for its driver, so its loads are split at the median across the
    # longer side of their box, and each half gets a buffer at its centre. Nets mended above wait for the
    # next estimate, and a weak driver with its loads close by is left to the step below.
    foreach entry $slow {
      set net [lindex $entry 0]
      if {[dict exists $mended $net]} continue
      set driver [reach_driver $net]
      set loads [reach_loads $net]
      set farthest [reach_farthest [reach_point $driver] $loads]
      if {[llength $loads] < 4 || $farthest > $reach || $farthest < $reach / 4} continue
      set xs [lmap iterm $loads {lindex [reach_point $iterm] 0}]
      set ys [lmap iterm $loads {lindex [reach_point $iterm] 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width >= $height ? 0 : 1}]
      set keyed [lmap iterm $loads {list [lindex [reach_point $iterm] $axis] $iterm}]
      set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
      set half [expr {[llength $ordered] / 2}]
      set names {}
      foreach part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
        lappend names [[reach_buffer $net [reach_centre $part] $part] getName]
        incr reach_added
        incr changes
      }
      dict set mended $net 1
      puts [format "cts reach: %s: %d loads within %s um of %s split in halves (%s)" [$net getName] [llength $loads] \
        [reach_um $farthest] [reach_name $driver] [join $names ", "]]
    }

    # Weak drivers
    # A slow net that is left, driven by a port, a gate or a small buffer, gets a buffer beside its driver
    # that takes all its loads.
    foreach entry $slow {
      set net [lindex $entry 0]
      if {[dict exists $mended $net]} continue
      set driver [reach_driver $net]
      if {![string match *dbBTerm* $driver]
          && [[[$driver getInst] getMaster] getName] in [list $::env(CTS_BRANCH_BUFFER) $::env(CTS_TRUNK_BUFFER)]} continue
      set buffer [reach_buffer $net [reach_point $driver] [reach_loads $net]]
      incr reach_added
      incr changes
      puts [format "cts reach: %s: %s is weak for its loads, %s beside it takes them" [$net getName] \
        [reach_name $driver] [$buffer getName]]
    }

    detailed_placement
  }

  foreach entry $slow {
    lassign $entry net depth pin slew
    puts [format "cts reach: %s is still slow, %.1f ps at %s" [$net getName] $slew $pin]
  }
  puts "cts reach: $reach_moved drivers moved, $reach_resized resized, $reach_added buffers added, [llength $slow] nets still slow"
}

set reach_index 0
reach_mend
