# Spare cells of mstg for metal-only fixes, placed beside the logic of each unit
source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_OUT)/5_place.odb
source [file join [file dirname [info script]] revision.tcl]
set revision [revision_pairs]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units and their clocks
# Each register belongs to the unit of its clock region: a regional gate, the multiplexer branch (with gate
# control apart, whose enables are the likeliest fixes there), the PHY row, the host interface on hclk or
# auxclk. The crossings' registers, the FIFOs' hclk storage among them, belong to none. Synthesis numbered
# most gates, so a gate takes the unit that most of its neighbours on signal nets have, repeated until no
# gate changes.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {![string match u_gate_ctl.* [$driver getName]]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      return [list gate [$driver getName] $net]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  error "spares: clock net [$net getName] reaches no clock port or regional gate"
}

set gate_unit {
  u_gate_ctl.g_gate[0].u_gate.u_icg stream0
  u_gate_ctl.g_gate[1].u_gate.u_icg stream1
  u_gate_ctl.g_gate[2].u_gate.u_icg stream2
  u_gate_ctl.g_gate[3].u_gate.u_icg stream3
  u_gate_ctl.u_gate_sdp.u_icg sdp
  u_gate_ctl.u_gate_load.u_icg load
}
set unit_prefix {
  stream0 {g_stream\[0\].u_stream.}
  stream1 {g_stream\[1\].u_stream.}
  stream2 {g_stream\[2\].u_stream.}
  stream3 {g_stream\[3\].u_stream.}
  multiplexer u_slot_mux.
  control u_gate_ctl.
  phy u_phy_port.
  sdp u_sdp.
  load u_cfg.
  host u_host_if.
  sideband u_sideband.
}

set unit_of [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
  lassign [clock_root [$clk getNet]] kind root net
  set name [$inst getName]
  if {$kind eq "gate"} {
    set matched ""
    foreach {gate unit} $gate_unit {
      if {[string map {\\ {}} $root] eq $gate} {
        set matched $unit
      }
    }
    if {$matched eq ""} {
      error "spares: regional gate $root has no unit"
    }
    set unit $matched
  } elseif {$root eq "hclk" && [string match u_host_if.* $name]} {
    set unit host
  } elseif {$root eq "auxclk"} {
    set unit sideband
  } elseif {$root eq "lclk" && [string match u_phy_port.* $name]} {
    set unit phy
  } elseif {$root eq "lclk" && [string match u_slot_mux.* $name]} {
    set unit multiplexer
  } elseif {$root eq "lclk" && [string match u_gate_ctl.* $name]} {
    set unit control
  } else {
    continue
  }
  dict set unit_of $inst $unit
  dict incr clock_of [list $unit $net]
}

# Unit of each numbered gate, by its neighbours
# Nets of more than 16 pins (enables, resets, selects) say little about where a gate belongs and are skipped.
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || [dict exists $unit_of $inst]} continue
  if {[regexp {^(TAPCELL|FILLER|TIE)} [$master getName]]} continue
  lappend free $inst
}
for {set pass 0} {$pass < 20 && [llength $free]} {incr pass} {
  set labels [dict create]
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set labels $inst $best
    } else {
      lappend left $inst
    }
  }
  set unit_of [dict merge $unit_of $labels]
  set free $left
}
puts "spares: [dict size $unit_of] cells in units, [llength $free] gates with no unit"

# Cells and groups by unit
set cells_of [dict create]
dict for {inst unit} $unit_of {
  dict lappend cells_of $unit $inst
}

# The plan's groups are a fixed table by unit. Counted from each build's share, the load unit came out at
# six groups or seven as the placement moved the numbered gates between units.
set groups_of [dict create {*}$::env(SPARE_UNIT_GROUPS)]
foreach {unit prefix} $unit_prefix {
  if {![dict exists $cells_of $unit]} {
    error "spares: no cells found for unit $unit"
  }
  if {![dict exists $groups_of $unit]} {
    error "spares: SPARE_UNIT_GROUPS gives no group count for unit $unit"
  }
}
if {[dict size $groups_of] != [llength $unit_prefix] / 2} {
  error "spares: SPARE_UNIT_GROUPS names units that the stage does not have ([dict keys $groups_of])"
}

# Parts of a unit, one for each group
# The unit's cells are split at the median of the longer side until there is one part a group, each part
# holding cells in proportion to its groups.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_parts {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The cell of a part nearest its mean position, and the part's most common threshold flavour
proc part_anchor {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  set mx [expr {$sx / [llength $points]}]
  set my [expr {$sy / [llength $points]}]
  set best ""
  set flavours [dict create]
  foreach point $points {
    lassign $point x y inst
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
  return [list [lindex $best 1] [lindex $best 2] $flavour]
}

# Spare group
# Inputs are tied low, a tie cell for every seven spares, and outputs carry no load. Flops are scan flops of the
# units' own kind, left out of the chains, and clocked from their unit's clock. The PHY row's spare flops
# are the row's fastest kind, since its outputs have the least margin.
set group_cells {
  INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1
  XOR2x2 XNOR2x2 AO22x1 TIEHIx1 SDFHx1 SDFHx1
}
set tie_share 7

proc unit_clock {unit} {
  set best ""
  set count 0
  dict for {key flops} $::clock_of {
    lassign $key owner net
    if {$owner eq $unit && $flops > $count} {
      set best $net
      set count $flops
    }
  }
  return $best
}

set spares {}
set ties {}
set group 0
foreach {unit prefix} $unit_prefix {
  set points [lmap inst [dict get $cells_of $unit] {concat [centre $inst] [list $inst]}]
  set clock [unit_clock $unit]
  foreach part [split_parts $points [dict get $groups_of $unit]] {
    lassign [part_anchor $part] x y flavour
    set label [format "spare_g%02d" $group]
    set index [dict create]
    set position 0
    foreach cell $group_cells {
      set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
      if {$unit eq "phy" && $cell eq "SDFHx1"} {
        set master [$db findMaster $::env(SPARE_PHY_FLOP)]
      }
      if {$master eq "NULL"} {
        error "spares: no master for $cell in unit $unit"
      }
      regsub {_ASAP7_75t_\w+$} [$master getName] {} base
      set number [expr {[dict exists $index $base] ? [dict get $index $base] : 0}]
      dict set index $base [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master "${prefix}${label}_${base}_$number"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares [list $inst $unit $clock]
      if {$position % $tie_share == 0} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] "${prefix}${label}_tie_[llength $ties]"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block "${prefix}${label}_low_[llength $ties]"]
        [$tie findITerm L] connect $low
        lappend ties $tie
      }
      incr position
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }

      # A flop's QN gets a net of its own without a load. Sign-off's comparison with the RTL names a
      # register after its output net, and with QN unconnected the spare flops broke its register match.
      if {[string match SDFH* $base]} {
        [$inst findITerm QN] connect [odb::dbNet_create $block "[$inst getName]_q"]
      }
    }
    incr group
  }
}

# Legalization of the spares alone
set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
}
set added [concat [lmap entry $spares {lindex $entry 0}] $ties]
foreach inst $added {
  dict unset status $inst
}
dict for {inst placement} $status {
  if {$placement eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
dict for {inst placement} $status {
  if {$placement eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supplies
revision_check $revision spares

# Kept from later repair
# A spare flop that is dont_touch stops the tree builder, so the tree stage frees the flops for the build
# and sets them again after it.
foreach inst $added {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# Count, area and how far each spare stands from its anchor
set area 0.0
set far 0.0
set counts [dict create]
foreach entry $spares {
  lassign $entry inst unit
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts $unit
}
set tie_area 0.0
foreach tie $ties {
  set master [$tie getMaster]
  set tie_area [expr {$tie_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# Reach: how far each of the unit's named registers stands from its nearest group
set anchors [dict create]
foreach entry $spares {
  lassign $entry inst unit
  if {[string match *_tie_* [$inst getName]]} continue
  regexp {spare_g(\d+)_} [$inst getName] -> number
  dict set anchors $unit $number [centre $inst]
}
foreach {unit prefix} $unit_prefix {
  set distances {}
  foreach inst [dict get $cells_of $unit] {
    if {[string first $prefix [$inst getName]] != 0 || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set nearest ""
    dict for {number point} [dict get $anchors $unit] {
      set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set median [expr {[llength $distances] ? [lindex $distances [expr {[llength $distances] / 2}]] : 0}]
  set far [expr {[llength $distances] ? [lindex $distances end] : 0}]
  puts [format "spares: %-12s %5d cells in the unit, %2d groups, %3d spares, clock %s, its registers %.1f um (median) to %.1f um from a group" \
    $unit [llength [dict get $cells_of $unit]] [dict get $groups_of $unit] [dict get $counts $unit] [[unit_clock $unit] getName] $median $far]
}
puts [format "spares: %d spares in %d groups and %d tie cells, %.1f um2 and %.1f um2, of %d standard cells (%.2f%%) after the spares" \
  [llength $spares] $group [llength $ties] $area $tie_area $cells [expr {100.0 * ([llength $spares] + [llength $ties]) / $cells}]]

write_stage $::env(FLOW_OUT)/5_spares.odb
